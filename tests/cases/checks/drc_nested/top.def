VERSION 5.8 ;
DESIGN gpf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 316764 299430 ) ;
COMPONENTS 2 ;
    - u_bank0 gpf_bank + FIXED ( 1104 196830 ) N ;
    - u_bank2 gpf_bank + FIXED ( 1104 1080 ) FS ;
END COMPONENTS
END DESIGN
