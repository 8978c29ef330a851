// Reset retiming wrapper
module idf_reset_sync #(
  parameter int STAGES = 2,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n_out
);

  // stage[1] takes the pin. The last stage is stage[STAGES], and its copies follow it in the
  // same vector, so every copy is a retiming register of the same depth.
  logic [STAGES+COPIES-1:0] stage;

  assign stage[0] = rst_n_in;

  for (genvar index = 1; index < STAGES; index++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[index] <= stage[index-1];
    end
  end

  // Last stage, one copy for each region
  // The copies are kept because synthesis would merge equal registers into one, whose net then
  // spans every region again.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      stage[STAGES+copy] <= stage[STAGES-1];
    end

    // Scan takes the reset straight from the pin so that capture can control it
    assign rst_n_out[copy] = test_mode ? rst_n_in : stage[STAGES+copy];
  end

endmodule
