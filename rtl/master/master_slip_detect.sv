module master_slip_detect #(
  parameter int RUN_MIN = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               enable,

  // decoded characters with their first bit in the 20-bit frame
  input  logic               char_valid,
  input  logic [4:0]         char_pos,
  input  logic               good_idle,

  output logic [3:0]         char_class,
  output logic               class_stable,
  output logic               slip,
  output logic               slip_up,

  output logic               adjust_valid,
  output logic signed [31:0] adjust
);

  // at least 256 cycles between slips keeps the quotient below 2^31
  localparam int MIN_INTERVAL = 256;

  logic [3:0]  class_now;
  logic [3:0]  candidate;
  logic [4:0]  run;
  logic [4:0]  candidate_run;
  logic        have_first;
  logic        last_up;
  logic [19:0] interval;

  assign class_now    = char_pos >= 5'd10 ? 4'(char_pos - 5'd10) : char_pos[3:0];
  assign class_stable = run >= 5'(RUN_MIN);

  // Class of the character boundary, changed only after a run of good idles at the new class
  // with no other character in between. In a sharp edge zone both classes give a good idle now
  // and then, and a run that may be broken by errors was confirmed anywhere in the zone, which
  // put the slip interval out by up to the zone width.
  always_ff @(posedge clk) begin
    if (rst) begin
      char_class    <= '0;
      candidate     <= '0;
      run           <= '0;
      candidate_run <= '0;
      slip          <= 1'b0;
      slip_up       <= 1'b0;
    end else begin
      slip <= 1'b0;
      if (char_valid && good_idle) begin
        if (class_now == char_class) begin
          if (!class_stable) run <= run + 5'd1;
          candidate_run <= '0;
        end else if (class_now != candidate || candidate_run == 5'd0) begin
          candidate     <= class_now;
          candidate_run <= 5'd1;
        end else if (candidate_run == 5'(RUN_MIN - 1)) begin
          slip          <= class_stable;
          slip_up       <= candidate == (char_class == 4'd9 ? 4'd0 : char_class + 4'd1);
          char_class    <= candidate;
          run           <= 5'(RUN_MIN);
          candidate_run <= '0;
        end else begin
          candidate_run <= candidate_run + 5'd1;
        end
      end else if (char_valid) begin
        candidate_run <= '0;
      end
    end
  end

  // interval between slips of one direction gives the rate, 12 steps per bit
  typedef enum logic [1:0] {WAIT_SLIP, DIVIDE, APPLY} div_state_t;

  div_state_t  div_state;
  logic [5:0]  div_count;
  logic        dividend_bit;
  logic [19:0] remainder;
  logic [20:0] trial;
  logic [31:0] quotient;
  logic [19:0] divisor;
  logic        negative;

  // 12 * 2^32 has its only ones in bits 35 and 34
  assign dividend_bit = div_count < 6'd2;
  assign trial = {remainder, dividend_bit} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      div_state    <= WAIT_SLIP;
      have_first   <= 1'b0;
      last_up      <= 1'b0;
      interval     <= '0;
      div_count    <= '0;
      remainder    <= '0;
      quotient     <= '0;
      divisor      <= '0;
      negative     <= 1'b0;
      adjust_valid <= 1'b0;
      adjust       <= '0;
    end else begin
      adjust_valid <= 1'b0;
      if (interval != 20'hfffff) interval <= interval + 20'd1;

      case (div_state)
        WAIT_SLIP: begin
          if (slip) begin
            interval   <= '0;
            have_first <= 1'b1;
            last_up    <= slip_up;
            if (have_first && slip_up == last_up && interval != 20'hfffff
                && interval >= 20'(MIN_INTERVAL)) begin
              divisor   <= interval;
              remainder <= '0;
              quotient  <= '0;
              div_count <= '0;
              negative  <= slip_up;
              div_state <= DIVIDE;
            end
          end
        end
        DIVIDE: begin
          div_count <= div_count + 6'd1;
          if (!trial[20]) begin
            remainder <= trial[19:0];
            quotient  <= {quotient[30:0], 1'b1};
          end else begin
            remainder <= {remainder[18:0], dividend_bit};
            quotient  <= {quotient[30:0], 1'b0};
          end
          if (div_count == 6'd35) div_state <= APPLY;
        end
        default: begin
          adjust_valid <= 1'b1;
          adjust <= negative ? -32'(quotient) : 32'(quotient);
          div_state <= WAIT_SLIP;
        end
      endcase
    end
  end

endmodule
