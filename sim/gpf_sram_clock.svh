// Every bank SRAM model includes this file, so the guard keeps one copy of the package.
`ifndef GPF_SRAM_CLOCK_SVH
`define GPF_SRAM_CLOCK_SVH

package gpf_sram_clock_pkg;

  // Rising edges at each macro's clock pin, numbered as in MBIST_STATUS. Every macro of a
  // bank is clocked by its partition's root clock gate, so the testbench reads the gate here.
  longint unsigned edges [32];

endpackage

`endif
