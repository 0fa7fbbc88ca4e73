// Metal-programmable revision

// Synthesis keeps this module as a black box, and the netlist gets the tie
// cells of rtl/cells/pce_revision.v in its place. The value here is what the
// cells give in this release, for simulation only.
module pce_revision (
  output logic [7:0] revision
);

  assign revision = 8'h20;

endmodule
