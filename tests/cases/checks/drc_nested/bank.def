VERSION 5.8 ;
DESIGN gpf_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152280 101520 ) ;
COMPONENTS 2 ;
    - u_memories.g_tag\[0\].u_sram.u_macro fakeram_32x46 + FIXED ( 108850 14544 ) N ;
    - u_memories.g_tag\[1\].u_sram.u_macro fakeram_32x46 + FIXED ( 116930 14544 ) FN ;
END COMPONENTS
END DESIGN
