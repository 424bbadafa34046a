// Two standard cells for the supply check test
module supply_cells (
  input  wire a,
  output wire y
);

  wire mid;

  INVx1_ASAP7_75t_R u_first  (.A (a),   .Y (mid));
  BUFx2_ASAP7_75t_R u_second (.A (mid), .Y (y));

endmodule
