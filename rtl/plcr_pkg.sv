// ------------------------------------------------------------------
// plcr_pkg.sv  Shared types of the policer
// ------------------------------------------------------------------
package plcr_pkg;

  // Memory BIST command
  // compare is asserted in the cycle after a read, when the read data are at the macro output.
  typedef struct packed {
    logic       valid;
    logic       write;
    logic [7:0] address;
    logic       background;   // 0 solid, 1 checkerboard
    logic       inversion;
    logic       compare;
    logic       clear;
  } plcr_bist_cmd_t;

endpackage
