// ---------------------------------------------------------------------------
// unknown_pin.v : a connection to a pin that the LEF does not hold
// ---------------------------------------------------------------------------
module unknown_pin (data_in, data_out);
  input data_in;
  output data_out;

  BUFx2_ASAP7_75t_R first (.A(data_in), .Z(data_out));
endmodule
