module pce_reset_sync (
  input logic clk,
  input logic reset_n_in,
  input logic test_mode,
  output logic reset_out
);

  logic first_stage;
  logic second_stage;

  // these two flops are the reset source of the domain, so they carry no reset themselves
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // scan takes the port directly
  assign reset_out = test_mode ? !reset_n_in : !second_stage;

endmodule
