// Static two-input clock mux from kit cells, select = 1 picks test_clk
module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select,
  output logic out_clk
);

  logic select_n;

  // A plain AND-OR structure lets STA remove the unused arc by case analysis on select.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (select_n),
    .B1 (test_clk),
    .B2 (select),
    .Y  (out_clk)
  );

endmodule
