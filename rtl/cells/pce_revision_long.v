// Revision cells of pce_revision in pce_long

// Each bit has a tie-high and a tie-low cell side by side, and its net is
// joined to one of them: bit 0 to the high cell, bits 1 to 7 to the low
// cell. The cell left over drives a spare net of its own, so that the
// layout gives both pins a pad for a later metal change. Synthesis links
// this netlist into pce_long's output in place of the black box.
module pce_revision (
  revision
);

  output [7:0] revision;

  wire bit0_spare_low;
  wire bit1_spare_high;
  wire bit2_spare_high;
  wire bit3_spare_high;
  wire bit4_spare_high;
  wire bit5_spare_high;
  wire bit6_spare_high;
  wire bit7_spare_high;

  // bit 0, high
  sg13g2_tiehi bit0_high (
    .L_HI(revision[0])
  );
  sg13g2_tielo bit0_low (
    .L_LO(bit0_spare_low)
  );

  // bit 1, low
  sg13g2_tiehi bit1_high (
    .L_HI(bit1_spare_high)
  );
  sg13g2_tielo bit1_low (
    .L_LO(revision[1])
  );

  // bit 2, low
  sg13g2_tiehi bit2_high (
    .L_HI(bit2_spare_high)
  );
  sg13g2_tielo bit2_low (
    .L_LO(revision[2])
  );

  // bit 3, low
  sg13g2_tiehi bit3_high (
    .L_HI(bit3_spare_high)
  );
  sg13g2_tielo bit3_low (
    .L_LO(revision[3])
  );

  // bit 4, low
  sg13g2_tiehi bit4_high (
    .L_HI(bit4_spare_high)
  );
  sg13g2_tielo bit4_low (
    .L_LO(revision[4])
  );

  // bit 5, low
  sg13g2_tiehi bit5_high (
    .L_HI(bit5_spare_high)
  );
  sg13g2_tielo bit5_low (
    .L_LO(revision[5])
  );

  // bit 6, low
  sg13g2_tiehi bit6_high (
    .L_HI(bit6_spare_high)
  );
  sg13g2_tielo bit6_low (
    .L_LO(revision[6])
  );

  // bit 7, low
  sg13g2_tiehi bit7_high (
    .L_HI(bit7_spare_high)
  );
  sg13g2_tielo bit7_low (
    .L_LO(revision[7])
  );

endmodule
