module qspi_updater #(
  parameter logic [23:0] GOLDEN_BASE     = 24'h40_0000,
  parameter logic [23:0] BOOT_SECTOR     = 24'hFF_E000,
  parameter logic [23:0] IDENTITY_SECTOR = 24'hFF_D000,
  parameter int          POLL_LIMIT_LOG2 = 28
) (
  input  logic        clk,
  input  logic        rst,

  // command from the register file
  input  logic        cmd_start,
  input  logic [2:0]  cmd_code,
  input  logic [31:0] cmd_addr,

  // page buffer port of the register file
  input  logic        page_we,
  input  logic [5:0]  page_addr,
  input  logic [31:0] page_wdata,
  output logic [31:0] page_rdata,

  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic        mismatch,
  output logic        poll_timeout,
  output logic [15:0] refused_count,
  output logic        boot_valid,
  output logic [15:0] boot_number,
  output logic        boot_failed,

  // board identity, read once after reset
  output logic        identity_done,
  output logic        identity_valid,
  output logic        identity_blank,
  output logic [47:0] identity_mac,
  output logic [31:0] identity_ip,
  output logic [63:0] unique_id,

  output logic        flash_cs_n,
  output logic        flash_clk,
  output logic [3:0]  flash_dq_out,
  output logic [3:0]  flash_dq_oe,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  flash_dq_in
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [2:0] CMD_ERASE_SECTOR = 3'd1;
  localparam logic [2:0] CMD_ERASE_BLOCK  = 3'd2;
  localparam logic [2:0] CMD_PROGRAM      = 3'd3;
  localparam logic [2:0] CMD_READ         = 3'd4;
  localparam logic [2:0] CMD_VERIFY       = 3'd5;

  localparam logic [7:0] OP_READ    = 8'h03;
  localparam logic [7:0] OP_PROGRAM = 8'h02;
  localparam logic [7:0] OP_SECTOR  = 8'h20;
  localparam logic [7:0] OP_BLOCK   = 8'hD8;
  localparam logic [7:0] OP_WREN    = 8'h06;
  localparam logic [7:0] OP_STATUS  = 8'h05;
  localparam logic [7:0] OP_UNIQUE  = 8'h4B;

  // page buffer, one port shared between the register file and the jobs
  logic [31:0] page [0:63];
  logic [5:0]  engine_word;
  logic [5:0]  engine_waddr;
  logic [31:0] engine_rdata;
  logic        engine_we;
  logic [31:0] engine_wdata;
  logic        page_owned;
  logic [5:0]  ram_addr;
  logic        ram_we;
  logic [31:0] ram_wdata;

  assign ram_addr  = page_owned ? engine_word : page_addr;
  assign ram_we    = page_owned ? engine_we : page_we;
  assign ram_wdata = page_owned ? engine_wdata : page_wdata;

  always_ff @(posedge clk) begin
    if (ram_we) page[ram_addr] <= ram_wdata;
    engine_rdata <= page[ram_addr];
  end

  assign page_rdata = engine_rdata;

  // byte shifter, SPI mode 0 on DQ0 and DQ1 at clk/2
  logic       shift_go;
  logic [7:0] shift_load;
  logic [7:0] shift_reg;
  logic [7:0] shift_in;
  logic [3:0] shift_half;
  logic       shift_busy;
  logic       shift_done;

  always_ff @(posedge clk) begin
    shift_done <= 1'b0;
    if (rst) begin
      shift_busy <= 1'b0;
      shift_half <= '0;
      flash_clk  <= 1'b0;
      shift_reg  <= '0;
      shift_in   <= '0;
    end else if (shift_go) begin
      shift_busy <= 1'b1;
      shift_half <= '0;
      shift_reg  <= shift_load;
    end else if (shift_busy) begin
      shift_half <= shift_half + 4'd1;
      flash_clk  <= ~shift_half[0];
      if (shift_half[0]) begin
        shift_in  <= {shift_in[6:0], flash_dq_in[1]};
        shift_reg <= {shift_reg[6:0], 1'b0};
        if (shift_half == 4'd15) begin
          shift_busy <= 1'b0;
          shift_done <= 1'b1;
        end
      end
    end
  end

  // WP# and HOLD# stay high
  assign flash_dq_out = {2'b11, 1'b0, shift_reg[7]};
  assign flash_dq_oe  = 4'b1101;

  typedef enum logic [2:0] { T_IDLE, T_OPCODE, T_ADDR, T_DATA, T_LOAD, T_GAP } txn_state_t;
  typedef enum logic [1:0] { DIR_NONE, DIR_OUT, DIR_IN, DIR_POLL } txn_dir_t;

  // jobs
  typedef enum logic [4:0] {
    J_BOOT_IDLE, J_BOOT_IDLE_WAIT, J_UNIQUE, J_UNIQUE_WAIT, J_IDENTITY, J_IDENTITY_WAIT, J_BOOT_SCAN,
    J_BOOT_WAIT, J_BOOT_DECIDE, J_IDLE, J_WREN, J_WREN_WAIT, J_MAIN, J_MAIN_WAIT, J_POLL, J_POLL_WAIT, J_FINISH
  } job_state_t;

  job_state_t  job_state;

  assign page_owned = job_state != J_IDLE;
  logic [2:0]  job;
  logic [7:0]  main_opcode;
  logic [23:0] main_addr;
  txn_dir_t    main_dir;
  logic [12:0] main_len;
  logic        boot_found;
  logic        boot_erased;
  logic [11:0] boot_index;
  logic [7:0]  boot_byte;
  logic [23:0] read_word;
  logic [3:0]  leading_zeros;

  // one transaction: opcode, address, data bytes, chip select gap

  txn_state_t  txn_state;
  logic        txn_go;
  logic        txn_done;
  logic [7:0]  txn_opcode;
  logic [23:0] txn_addr;
  txn_dir_t    txn_dir;
  logic [12:0] txn_len;
  logic        txn_stop;
  logic [1:0]  addr_byte;
  logic [12:0] byte_count;
  logic [2:0]  gap;
  logic        in_valid;
  logic [7:0]  in_byte;
  logic [11:0] in_index;
  logic [7:0]  out_byte;
  logic [POLL_LIMIT_LOG2-1:0] poll_count;
  logic        boot_job;
  logic [7:0]  boot_value;

  assign engine_word = engine_we ? engine_waddr : byte_count[7:2];
  assign out_byte = boot_job ? boot_value : engine_rdata[31 - 8*byte_count[1:0] -: 8];

  always_ff @(posedge clk) begin
    shift_go <= 1'b0;
    txn_done <= 1'b0;
    in_valid <= 1'b0;
    if (rst) begin
      txn_state    <= T_IDLE;
      flash_cs_n   <= 1'b1;
      addr_byte    <= '0;
      byte_count   <= '0;
      gap          <= '0;
      shift_load   <= '0;
      in_byte      <= '0;
      in_index     <= '0;
      poll_count   <= '0;
      poll_timeout <= 1'b0;
    end else begin
      if (txn_state == T_DATA && txn_dir == DIR_POLL) poll_count <= poll_count + 1'b1;

      unique case (txn_state)
        T_IDLE: if (txn_go) begin
          flash_cs_n <= 1'b0;
          shift_load <= txn_opcode;
          shift_go   <= 1'b1;
          addr_byte  <= '0;
          byte_count <= '0;
          poll_count <= '0;
          txn_state  <= T_OPCODE;
        end
        T_OPCODE: if (shift_done) begin
          if (txn_dir == DIR_NONE) begin
            txn_state <= T_GAP;
          end else if (txn_dir == DIR_POLL) begin
            shift_load <= 8'h00;
            shift_go   <= 1'b1;
            txn_state  <= T_DATA;
          end else begin
            shift_load <= txn_addr[23:16];
            shift_go   <= 1'b1;
            addr_byte  <= 2'd1;
            txn_state  <= T_ADDR;
          end
        end
        T_ADDR: if (shift_done) begin
          if (addr_byte == 2'd3) begin
            if (txn_len == 0) begin
              txn_state <= T_GAP;
            end else begin
              shift_load <= txn_dir == DIR_OUT ? out_byte : 8'h00;
              shift_go   <= 1'b1;
              txn_state  <= T_DATA;
            end
          end else begin
            shift_load <= addr_byte == 2'd1 ? txn_addr[15:8] : txn_addr[7:0];
            shift_go   <= 1'b1;
            addr_byte  <= addr_byte + 2'd1;
          end
        end
        T_DATA: if (shift_done) begin
          in_valid   <= 1'b1;
          in_byte    <= shift_in;
          in_index   <= byte_count[11:0];
          byte_count <= byte_count + 13'd1;
          if (txn_dir == DIR_POLL) begin
            if (!shift_in[0]) begin
              txn_state <= T_GAP;
            end else if (poll_count == '1) begin
              poll_timeout <= 1'b1;
              txn_state    <= T_GAP;
            end else begin
              shift_load <= 8'h00;
              shift_go   <= 1'b1;
            end
          end else if (byte_count + 13'd1 == txn_len || txn_stop) begin
            txn_state <= T_GAP;
          end else if (txn_dir == DIR_OUT) begin
            gap       <= '0;
            txn_state <= T_LOAD;
          end else begin
            shift_load <= 8'h00;
            shift_go   <= 1'b1;
          end
        end
        T_LOAD: begin
          // the page buffer read for the new byte_count takes two cycles
          gap <= gap + 3'd1;
          if (gap == 3'd1) begin
            gap        <= '0;
            shift_load <= out_byte;
            shift_go   <= 1'b1;
            txn_state  <= T_DATA;
          end
        end
        T_GAP: begin
          flash_cs_n <= 1'b1;
          gap        <= gap + 3'd1;
          if (gap == 3'd4) begin
            gap       <= '0;
            txn_done  <= 1'b1;
            txn_state <= T_IDLE;
          end
        end
        default: txn_state <= T_IDLE;
      endcase

      if (cmd_start && job_state == J_IDLE) poll_timeout <= 1'b0;
    end
  end

  // guard, software may erase or program the primary region only
  logic [31:0] range_start;
  logic        guard_ok;

  always_comb begin
    unique case (cmd_code)
      CMD_ERASE_SECTOR: range_start = {cmd_addr[31:12], 12'h000};
      CMD_ERASE_BLOCK:  range_start = {cmd_addr[31:16], 16'h0000};
      default:          range_start = {cmd_addr[31:8], 8'h00};
    endcase
    // a block start never falls in the identity sector, which is not block aligned
    guard_ok = range_start[31:24] == 8'h00 &&
               (range_start[23:0] < GOLDEN_BASE || range_start[23:12] == IDENTITY_SECTOR[23:12]) &&
               (cmd_code != CMD_PROGRAM || cmd_addr[7:0] == 8'h00);
  end

  // identity record: magic "SCID", version 1, MAC, IPv4, CRC-32 of bytes 0 to 15
  logic [31:0] identity_crc;
  logic [31:0] identity_crc_next;
  logic [7:0]  identity_expected;
  logic        identity_match;
  logic [4:0]  record_index;

  assign record_index = in_index[4:0];

  crc32_byte identity_crc_step (
    .crc_in  (identity_crc),
    .data    (in_byte),
    .crc_out (identity_crc_next)
  );

  always_comb begin
    unique case (record_index)
      5'd0:    identity_expected = 8'h53;
      5'd1:    identity_expected = 8'h43;
      5'd2:    identity_expected = 8'h49;
      5'd3:    identity_expected = 8'h44;
      5'd5:    identity_expected = 8'h01;
      5'd16, 5'd17, 5'd18, 5'd19: identity_expected = ~identity_crc[8*record_index[1:0] +: 8];
      default: identity_expected = 8'h00;
    endcase
  end


  always_comb begin
    leading_zeros = 4'd8;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (boot_byte[bit_index]) leading_zeros = 4'(7 - bit_index);
    end
  end

  // verify compares against the byte the page buffer holds at in_index
  logic [7:0] verify_byte;
  assign verify_byte = engine_rdata[31 - 8*in_index[1:0] -: 8];

  always_ff @(posedge clk) begin
    txn_go    <= 1'b0;
    engine_we <= 1'b0;
    if (rst) begin
      job_state     <= J_BOOT_IDLE;
      job           <= '0;
      boot_job      <= 1'b1;
      boot_value    <= 8'hFF;
      boot_found    <= 1'b0;
      boot_erased   <= 1'b0;
      boot_failed   <= 1'b0;
      boot_index    <= '0;
      boot_byte     <= 8'hFF;
      boot_valid    <= 1'b0;
      boot_number   <= '0;
      busy          <= 1'b1;
      done          <= 1'b0;
      refused       <= 1'b0;
      mismatch      <= 1'b0;
      refused_count <= '0;
      txn_opcode    <= '0;
      txn_addr      <= '0;
      txn_dir       <= DIR_NONE;
      txn_len       <= '0;
      txn_stop      <= 1'b0;
      main_opcode   <= '0;
      main_addr     <= '0;
      main_dir      <= DIR_NONE;
      main_len      <= '0;
      read_word     <= '0;
      engine_wdata  <= '0;
      engine_waddr  <= '0;
      identity_done  <= 1'b0;
      identity_valid <= 1'b0;
      identity_blank <= 1'b0;
      identity_match <= 1'b0;
      identity_crc   <= '1;
      identity_mac   <= '0;
      identity_ip    <= '0;
      unique_id      <= '0;
    end else begin

      // received bytes; the unique ID follows four dummy bytes
      if (in_valid && job_state == J_UNIQUE_WAIT) begin
        if (record_index != 5'd0) unique_id <= {unique_id[55:0], in_byte};
      end else if (in_valid && job_state == J_IDENTITY_WAIT) begin
        if (record_index < 5'd16) identity_crc <= identity_crc_next;
        if ((record_index < 5'd6 || record_index >= 5'd16) && in_byte != identity_expected) identity_match <= 1'b0;
        if (record_index < 5'd4 && in_byte != 8'hFF) identity_blank <= 1'b0;
        if (record_index >= 5'd6 && record_index < 5'd12) identity_mac <= {identity_mac[39:0], in_byte};
        if (record_index >= 5'd12 && record_index < 5'd16) identity_ip <= {identity_ip[23:0], in_byte};
      end else if (in_valid && txn_opcode == OP_READ) begin
        read_word <= {read_word[15:0], in_byte};
        if (boot_job) begin
          // the read after an erase runs over the whole sector
          if (boot_erased && in_byte != 8'hFF) boot_failed <= 1'b1;
          if (in_byte != 8'h00 && !boot_found) begin
            boot_found <= 1'b1;
            boot_byte  <= in_byte;
            boot_index <= in_index;
            txn_stop   <= !boot_erased;
          end
        end else if (job == CMD_VERIFY) begin
          if (in_byte != verify_byte) mismatch <= 1'b1;
        end else if (in_index[1:0] == 2'd3) begin
          engine_we    <= 1'b1;
          engine_waddr <= in_index[7:2];
          engine_wdata <= {read_word[23:0], in_byte};
        end
      end

      // register commands
      if (cmd_start) begin
        if (job_state != J_IDLE) begin
          refused       <= 1'b1;
          refused_count <= refused_count + 16'd1;
        end else begin
          done         <= 1'b0;
          refused      <= 1'b0;
          mismatch     <= 1'b0;
          job          <= cmd_code;
          unique case (cmd_code)
            CMD_ERASE_SECTOR, CMD_ERASE_BLOCK, CMD_PROGRAM: begin
              if (guard_ok) begin
                busy        <= 1'b1;
                main_addr   <= range_start[23:0];
                main_opcode <= cmd_code == CMD_ERASE_SECTOR ? OP_SECTOR :
                               cmd_code == CMD_ERASE_BLOCK  ? OP_BLOCK  : OP_PROGRAM;
                if (cmd_code == CMD_PROGRAM) main_dir <= DIR_OUT;
                else                         main_dir <= DIR_IN;
                main_len    <= cmd_code == CMD_PROGRAM ? 13'd256 : 13'd0;
                job_state   <= J_WREN;
              end else begin
                refused       <= 1'b1;
                done          <= 1'b1;
                refused_count <= refused_count + 16'd1;
              end
            end
            CMD_READ, CMD_VERIFY: begin
              busy        <= 1'b1;
              main_addr   <= {cmd_addr[23:8], 8'h00};
              main_opcode <= OP_READ;
              main_dir    <= DIR_IN;
              main_len    <= 13'd256;
              job_state   <= J_MAIN;
            end
            default: begin
              refused       <= 1'b1;
              done          <= 1'b1;
              refused_count <= refused_count + 16'd1;
            end
          endcase
        end
      end

      unique case (job_state)
        // a reset can come in the middle of an erase, and the flash ignores
        // reads until it has finished
        J_BOOT_IDLE: begin
          txn_opcode <= OP_STATUS;
          txn_dir    <= DIR_POLL;
          txn_go     <= 1'b1;
          job_state  <= J_BOOT_IDLE_WAIT;
        end
        J_BOOT_IDLE_WAIT: if (txn_done) job_state <= J_UNIQUE;
        J_UNIQUE: begin
          txn_opcode <= OP_UNIQUE;
          txn_addr   <= '0;
          txn_dir    <= DIR_IN;
          txn_len    <= 13'd9;
          txn_stop   <= 1'b0;
          txn_go     <= 1'b1;
          job_state  <= J_UNIQUE_WAIT;
        end
        J_UNIQUE_WAIT: if (txn_done) job_state <= J_IDENTITY;
        J_IDENTITY: begin
          identity_crc   <= '1;
          identity_match <= 1'b1;
          identity_blank <= 1'b1;
          txn_opcode     <= OP_READ;
          txn_addr       <= IDENTITY_SECTOR;
          txn_dir        <= DIR_IN;
          txn_len        <= 13'd20;
          txn_stop       <= 1'b0;
          txn_go         <= 1'b1;
          job_state      <= J_IDENTITY_WAIT;
        end
        // a group or zero MAC is never taken from the sector
        J_IDENTITY_WAIT: if (txn_done) begin
          identity_valid <= identity_match && !identity_mac[40] && identity_mac != 48'd0;
          identity_done  <= 1'b1;
          job_state      <= J_BOOT_SCAN;
        end
        J_BOOT_SCAN: begin
          txn_opcode <= OP_READ;
          txn_addr   <= BOOT_SECTOR;
          txn_dir    <= DIR_IN;
          txn_len    <= 13'd4096;
          txn_stop   <= 1'b0;
          txn_go     <= 1'b1;
          job_state  <= J_BOOT_WAIT;
        end
        J_BOOT_WAIT: if (txn_done) job_state <= J_BOOT_DECIDE;
        J_BOOT_DECIDE: begin
          // each boot clears one more bit of the count sector, from bit 7 down
          if (boot_found) begin
            boot_number <= {1'b0, boot_index, 3'b000} + 16'(leading_zeros) + 16'd1;
            boot_value  <= boot_byte >> 1;
            main_addr   <= BOOT_SECTOR + {12'h000, boot_index};
            main_opcode <= OP_PROGRAM;
            main_dir    <= DIR_OUT;
            main_len    <= 13'd1;
          end else begin
            main_addr   <= BOOT_SECTOR;
            main_opcode <= OP_SECTOR;
            main_dir    <= DIR_IN;
            main_len    <= 13'd0;
          end
          if (boot_failed) job_state <= J_FINISH;
          else             job_state <= J_WREN;
        end
        J_IDLE: ;
        J_WREN: begin
          txn_opcode <= OP_WREN;
          txn_dir    <= DIR_NONE;
          txn_go     <= 1'b1;
          job_state  <= J_WREN_WAIT;
        end
        J_WREN_WAIT: if (txn_done) job_state <= J_MAIN;
        J_MAIN: begin
          txn_opcode <= main_opcode;
          txn_addr   <= main_addr;
          txn_dir    <= main_dir;
          txn_len    <= main_len;
          txn_stop   <= 1'b0;
          txn_go     <= 1'b1;
          job_state  <= J_MAIN_WAIT;
        end
        J_MAIN_WAIT: if (txn_done) begin
          if (main_opcode == OP_READ) job_state <= J_FINISH;
          else                        job_state <= J_POLL;
        end
        J_POLL: begin
          txn_opcode <= OP_STATUS;
          txn_dir    <= DIR_POLL;
          txn_go     <= 1'b1;
          job_state  <= J_POLL_WAIT;
        end
        J_POLL_WAIT: if (txn_done) begin
          if (boot_job && poll_timeout) begin
            boot_failed <= 1'b1;
            job_state   <= J_FINISH;
          end else if (boot_job && main_opcode == OP_SECTOR) begin
            boot_erased <= 1'b1;
            boot_found  <= 1'b0;
            job_state   <= J_BOOT_SCAN;
          end else begin
            job_state <= J_FINISH;
          end
        end
        J_FINISH: begin
          // a failed count keeps a fixed number that is never zero
          if (boot_job && (boot_failed || boot_number == 16'd0)) begin
            boot_failed <= 1'b1;
            boot_number <= 16'hFFFF;
          end
          busy       <= 1'b0;
          done       <= !boot_job;
          boot_valid <= 1'b1;
          boot_job   <= 1'b0;
          job_state  <= J_IDLE;
        end
        default: job_state <= J_IDLE;
      endcase
    end
  end

endmodule
