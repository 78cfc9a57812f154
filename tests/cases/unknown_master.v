// ---------------------------------------------------------------------------
// unknown_master.v : a cell that the LEF does not hold
// ---------------------------------------------------------------------------
module unknown_master (data_in, data_out);
  input data_in;
  output data_out;
  wire middle;

  BUFx2_ASAP7_75t_R first (.A(data_in), .Y(middle));
  NAND2xp5_ASAP7_75t_R second (.A(middle), .B(data_in), .Y(data_out));
endmodule
