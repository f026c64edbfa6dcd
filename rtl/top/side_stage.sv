// One register stage between the centre of the die and the eight ports of
// one side. Kept as its own cell so that the two sides' copies are not merged.
(* keep_hierarchy *)
module side_stage (
  input  logic        clk_lane,
  input  logic        rst_in,
  output logic        rst_out,

  input  logic [2:0]  frame_phase_in,
  input  logic        slot_tick_in,
  input  logic [31:0] slot_ts_in,
  input  logic [7:0]  slot_flags_in,
  input  logic [4:0]  slot_adjust_bits_in,
  input  logic        fc_valid_in,
  input  logic [7:0]  fc_cmd_in,
  input  logic [7:0]  assign_valid_in,
  input  logic [8*32-1:0] assign_base_in,
  input  logic [7:0]  assign_size_log2_in,
  input  logic [2:0]  stat_field_in,
  input  logic [7:0]  fc_room_in,

  output logic [2:0]  frame_phase,
  output logic        slot_tick,
  output logic [31:0] slot_ts,
  output logic [7:0]  slot_flags,
  output logic [4:0]  slot_adjust_bits,
  output logic        fc_valid,
  output logic [7:0]  fc_cmd,
  output logic [7:0]  assign_valid,
  output logic [8*32-1:0] assign_base,
  output logic [7:0]  assign_size_log2,
  output logic [2:0]  stat_field,
  output logic        fc_room
);

  always_ff @(posedge clk_lane) begin
    rst_out          <= rst_in;
    frame_phase      <= frame_phase_in;
    slot_ts          <= slot_ts_in;
    slot_flags       <= slot_flags_in;
    slot_adjust_bits <= slot_adjust_bits_in;
    fc_cmd           <= fc_cmd_in;
    assign_base      <= assign_base_in;
    assign_size_log2 <= assign_size_log2_in;
    stat_field       <= stat_field_in;
  end

  always_ff @(posedge clk_lane) begin
    if (rst_in) begin
      slot_tick    <= 1'b0;
      fc_valid     <= 1'b0;
      assign_valid <= '0;
      fc_room      <= 1'b1;
    end else begin
      slot_tick    <= slot_tick_in;
      fc_valid     <= fc_valid_in;
      assign_valid <= assign_valid_in;
      fc_room      <= &fc_room_in;
    end
  end

endmodule
