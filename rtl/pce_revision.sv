// Metal-programmable revision

// Synthesis keeps this module as a black box, and the netlist gets the tie
// cells of rtl/cells/pce_revision.v in its place, or those of
// rtl/cells/pce_revision_long.v in pce_long. The values here are what the
// cells give in each part's release, for simulation only.
module pce_revision (
  output logic [7:0] revision
);

`ifdef PCE_LONG
  assign revision = 8'h01;
`else
  assign revision = 8'h20;
`endif

endmodule
