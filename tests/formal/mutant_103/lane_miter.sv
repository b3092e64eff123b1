module lane_miter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               lane_start,
  input  logic [15:0]        shot_u,
  input  logic [15:0]        shot_v,
  input  logic [15:0]        shot_uv,
  input  logic [11:0]        shot_shape,
  input  logic [255:0]       shot_grid,
  input  logic [9:0]         settle_base,
  input  logic [9:0]         settle_min,
  input  logic [9:0]         settle_max,
  input  logic signed [23:0] correction_x,
  input  logic signed [23:0] correction_y
);

  typedef struct packed {
    logic               settle_select;
    logic               output_select;
    logic signed [23:0] main_x;
    logic signed [23:0] main_y;
    logic signed [19:0] shape_x;
    logic signed [19:0] shape_y;
    logic [7:0]         settle_term_1;
    logic [7:0]         settle_term_2;
    logic [9:0]         settle_base_copy;
    logic [9:0]         settle_min_copy;
    logic [9:0]         settle_max_copy;
    logic [11:0]        shape_code;
  } lane_outputs_t;

  lane_outputs_t design_outputs;
  lane_outputs_t mutant_outputs;

  // scan_en is held low. In scan shift the multiplier and result gates open in every cycle, and the
  // mutant's operand does reach the outputs.
  gs_corrector_lane #(
    .MUTANT (1'b0)
  ) u_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .lane_start       (lane_start),
    .shot_u           (shot_u),
    .shot_v           (shot_v),
    .shot_uv          (shot_uv),
    .shot_shape       (shot_shape),
    .shot_grid        (shot_grid),
    .settle_base      (settle_base),
    .settle_min       (settle_min),
    .settle_max       (settle_max),
    .correction_x     (correction_x),
    .correction_y     (correction_y),
    .settle_select    (design_outputs.settle_select),
    .output_select    (design_outputs.output_select),
    .main_x           (design_outputs.main_x),
    .main_y           (design_outputs.main_y),
    .shape_x          (design_outputs.shape_x),
    .shape_y          (design_outputs.shape_y),
    .settle_term_1    (design_outputs.settle_term_1),
    .settle_term_2    (design_outputs.settle_term_2),
    .settle_base_copy (design_outputs.settle_base_copy),
    .settle_min_copy  (design_outputs.settle_min_copy),
    .settle_max_copy  (design_outputs.settle_max_copy),
    .shape_code       (design_outputs.shape_code)
  );

  gs_corrector_lane #(
    .MUTANT (1'b1)
  ) u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .lane_start       (lane_start),
    .shot_u           (shot_u),
    .shot_v           (shot_v),
    .shot_uv          (shot_uv),
    .shot_shape       (shot_shape),
    .shot_grid        (shot_grid),
    .settle_base      (settle_base),
    .settle_min       (settle_min),
    .settle_max       (settle_max),
    .correction_x     (correction_x),
    .correction_y     (correction_y),
    .settle_select    (mutant_outputs.settle_select),
    .output_select    (mutant_outputs.output_select),
    .main_x           (mutant_outputs.main_x),
    .main_y           (mutant_outputs.main_y),
    .shape_x          (mutant_outputs.shape_x),
    .shape_y          (mutant_outputs.shape_y),
    .settle_term_1    (mutant_outputs.settle_term_1),
    .settle_term_2    (mutant_outputs.settle_term_2),
    .settle_base_copy (mutant_outputs.settle_base_copy),
    .settle_min_copy  (mutant_outputs.settle_min_copy),
    .settle_max_copy  (mutant_outputs.settle_max_copy),
    .shape_code       (mutant_outputs.shape_code)
  );

  `define SAME(signal) (u_design.signal == u_mutant.signal)

  // steps in which a later stage still reads the multiplier pipeline
  logic operand_read;
  logic partial_read;
  logic product_read;
  logic sum_read;

  assign operand_read = (|u_design.issue_step_q) | u_design.result_step_q[0];
  assign partial_read = (|u_design.issue_step_q[11:2]) | (|u_design.result_step_q[1:0]);
  assign product_read = (|u_design.issue_step_q[11:3]) | (|u_design.result_step_q[2:0]);
  assign sum_read     = (|u_design.issue_step_q[11:4]) | (|u_design.result_step_q[3:0]);

  // The partial products are cut to free values in the proof script, so the solver never sees a
  // multiplier. Equal operands must still give equal products in both copies.
  always_comb begin
    if (`SAME(u_multiplier.a_q) && `SAME(u_multiplier.b_q)) begin
      assume (`SAME(u_multiplier.low_partial) && `SAME(u_multiplier.high_partial));
    end
  end

  always_comb begin
    assert (design_outputs == mutant_outputs);

    // step registers and gate latches
    assert (`SAME(issue_step_q));
    assert (`SAME(result_step_q));
    assert (`SAME(u_input_gate.u_cell.enable));
    assert (`SAME(u_work_gate.u_cell.enable));
    assert (`SAME(u_main_sum_gate.u_cell.enable));
    assert (`SAME(u_main_x_gate.u_cell.enable));
    assert (`SAME(u_main_y_gate.u_cell.enable));
    assert (`SAME(u_shape_x_gate.u_cell.enable));
    assert (`SAME(u_shape_y_gate.u_cell.enable));

    // input registers
    assert (`SAME(coefficient_a2_q));
    assert (`SAME(coefficient_a3_q));
    assert (`SAME(coefficient_b1_q));
    assert (`SAME(coefficient_b2_q));
    assert (`SAME(coefficient_b3_q));
    assert (`SAME(coefficient_c1_q));
    assert (`SAME(coefficient_c2_q));
    assert (`SAME(coefficient_c3_q));
    assert (`SAME(coefficient_d1_q));
    assert (`SAME(coefficient_d2_q));
    assert (`SAME(coefficient_d3_q));
    assert (`SAME(u_q));
    assert (`SAME(v_q));
    assert (`SAME(uv_q));
    assert (`SAME(offset_x_q));
    assert (`SAME(offset_y_q));

    // multiplier and sum
    // Without an issue the mutant's a_q takes the idle operand, so each stage is compared only while
    // a later one reads it.
    assert (`SAME(u_multiplier.b_q));
    if (operand_read) assert (`SAME(u_multiplier.a_q));
    if (partial_read) assert (`SAME(u_multiplier.low_partial_q));
    if (partial_read) assert (`SAME(u_multiplier.high_partial_q));
    if (product_read) assert (`SAME(u_multiplier.product));
    if (sum_read) assert (`SAME(accumulator_q));

    // result registers
    assert (`SAME(main_sum_q));
    assert (`SAME(main_x_q));
    assert (`SAME(main_y_q));
    assert (`SAME(shape_x_q));
    assert (`SAME(shape_y_q));
  end

  `undef SAME

endmodule
