// Inverter of the clock entry's test select

module pce_clock_select_inverter (
  input  logic select,
  output logic select_n
);

  sg13g2_inv_1 u_cell (
    .A(select),
    .Y(select_n)
  );

endmodule
