package flash_env_pkg;

  typedef logic [7:0] flash_bytes_t[$];

  typedef struct {
    real         time_ps;
    logic [7:0]  command;
    logic [23:0] address;
    int          length;
    bit          refused;     // WEL clear or busy, so the device ignored it
  } flash_write_t;

  localparam int FLASH_BYTES = 16 * 1024 * 1024;
  localparam int SECTOR_BYTES = 4096;
  localparam int BLOCK_BYTES = 65536;
  localparam int PAGE_BYTES = 256;

  // layout, golden base and size from plusargs
  int unsigned  golden_base = 32'h0040_0000;
  int unsigned  golden_bytes = 32'h0040_0000;
  int unsigned  top_sector = FLASH_BYTES - SECTOR_BYTES;

  // busy times, scaled down for simulation
  real          page_program_ps = 5_000_000.0;
  real          sector_erase_ps = 20_000_000.0;
  real          block_erase_ps = 40_000_000.0;

  flash_write_t writes[$];
  int           commands[logic [7:0]];
  bit           erase_active;
  real          erase_start;
  real          erase_end;
  logic [23:0]  erase_address;
  int           erase_length;
  bit           power_fail_request;
  bit           update_request;
  bit           update_corrupt;
  bit           update_completed;
  bit           corrupt_next_program;
  bit           ctrl_reset_active;
  localparam int BOOT_COUNT_BASE = 32'hFFE000;
  localparam int IDENTITY_BASE = 32'hFFD000;
  int           guard_violations;
  int           golden_bytes_changed;

  // Nothing at or above the golden base is written, except the boot count sector by the board itself and the
  // identity sector by a register command.
  function automatic bit touches_protected(logic [23:0] address, int length);
    longint low = address;
    longint high = low + length;
    bit boot_count = low >= BOOT_COUNT_BASE && high <= BOOT_COUNT_BASE + SECTOR_BYTES;
    bit identity = low >= IDENTITY_BASE && high <= IDENTITY_BASE + SECTOR_BYTES;
    return high > golden_base && !boot_count && !identity;
  endfunction

  // unique ID of the part (command 0x4B), one per board
  localparam logic [63:0] UNIQUE_ID_DEFAULT = 64'hD1A3_5C07_E24B_9F60;

  function automatic logic [63:0] configured_unique_id();
    logic [63:0] value;
    if ($value$plusargs("flash_unique_id=%h", value)) return value;
    return UNIQUE_ID_DEFAULT;
  endfunction

  // identity record of the flash chapter: magic, version 1, MAC, IPv4, CRC-32 least significant byte first
  function automatic flash_bytes_t identity_record(logic [47:0] mac, logic [31:0] ip);
    logic [7:0] bytes[$] = '{8'h53, 8'h43, 8'h49, 8'h44, 8'h00, 8'h01};
    logic [31:0] crc;
    for (int i = 5; i >= 0; i--) bytes.push_back(mac[8 * i +: 8]);
    for (int i = 3; i >= 0; i--) bytes.push_back(ip[8 * i +: 8]);
    crc = tb_link_pkg::crc32(bytes);
    for (int i = 0; i < 4; i++) bytes.push_back(crc[8 * i +: 8]);
    return bytes;
  endfunction

  // identity sector contents before the run, from plusargs; a valid record is reported back
  function automatic bit configured_identity(output logic [47:0] mac, output logic [31:0] ip);
    logic [63:0] value;
    mac = '0;
    ip = '0;
    if (!$value$plusargs("flash_identity_mac=%h", value)) return 0;
    mac = value[47:0];
    if (!$value$plusargs("flash_identity_ip=%h", value)) return 0;
    ip = value[31:0];
    return !$test$plusargs("flash_identity_crc_error");
  endfunction

  // what a flash holds before the run: an image pattern in the primary and golden regions
  function automatic logic [7:0] initial_byte(int unsigned address);
    logic [31:0] mixed = address * 32'h9E3779B1;
    if (address >= golden_base && address < golden_base + golden_bytes) return mixed[31:24] ^ 8'h5A;
    if (address < golden_base) return mixed[23:16];
    if (address >= FLASH_BYTES - PAGE_BYTES) return 8'hE7;
    return 8'hFF;
  endfunction

endpackage

module flash_model
  import tb_env_pkg::*;
  import flash_env_pkg::*;
(
  input  logic       sck,
  input  logic       cs_n,
  inout  wire  [3:0] dq
);

  logic [7:0]  memory[int unsigned];
  logic        drive_enable = 0;
  logic        drive_value = 0;
  assign dq[1] = drive_enable ? drive_value : 1'bz;

  // command state
  int          bit_count;
  logic [7:0]  shift_in;
  logic [7:0]  command;
  logic [23:0] address;
  int          byte_count;
  logic [7:0]  out_byte;
  int          out_bit;
  logic [7:0]  page_data[$];
  bit          write_enable;
  real         busy_until;
  logic [63:0] unique_id;
  int          stuck_sector = -1;

  initial begin
    logic [31:0] value;
    logic [47:0] identity_mac;
    logic [31:0] identity_ip;
    unique_id = configured_unique_id();
    if ($test$plusargs("flash_identity_mac")) begin
      flash_bytes_t record;
      void'(configured_identity(identity_mac, identity_ip));
      record = identity_record(identity_mac, identity_ip);
      if ($test$plusargs("flash_identity_crc_error")) record[19] ^= 8'h01;
      foreach (record[i]) memory[IDENTITY_BASE + i] = record[i];
    end
    if ($value$plusargs("flash_golden=%h", value)) golden_base = value;
    if ($value$plusargs("flash_golden_bytes=%h", value)) golden_bytes = value;
    void'($value$plusargs("flash_page_ps=%f", page_program_ps));
    void'($value$plusargs("flash_sector_ps=%f", sector_erase_ps));
    void'($value$plusargs("flash_block_ps=%f", block_erase_ps));

    // a preset boot count, and a sector whose erase runs its busy time but leaves the bytes
    if ($value$plusargs("flash_boot_count=%h", value))
      for (int i = 0; i < SECTOR_BYTES; i++) memory[BOOT_COUNT_BASE + i] = value[7:0];
    if ($value$plusargs("flash_erase_stuck=%h", value)) stuck_sector = value & ~(SECTOR_BYTES - 1);
  end

  function automatic logic [7:0] read_byte(logic [23:0] a);
    int unsigned key = a;
    return memory.exists(key) ? memory[key] : initial_byte(key);
  endfunction

  function automatic bit busy();
    return $realtime < busy_until;
  endfunction

  function automatic logic [7:0] status_byte();
    return {6'b0, write_enable, busy()};
  endfunction

  function automatic void record(logic [7:0] code, logic [23:0] a, int length, bit refused);
    writes.push_back('{$realtime, code, a, length, refused});
    if (touches_protected(a, length)) begin
      guard_violations++;
      check("flash_guard", 0, $sformatf("flash command %02x at %06x, %0d bytes, reached the device%s", code, a, length,
                                        refused ? " (ignored by the device)" : ""));
    end else begin
      check("flash_guard", 1);
    end
  endfunction

  task automatic erase(logic [23:0] a, int length, real duration);
    logic [23:0] base = a & ~24'(length - 1);
    erase_active = 1;
    erase_start = $realtime;
    erase_end = $realtime + duration;
    erase_address = base;
    erase_length = length;
    busy_until = erase_end;
    while ($realtime < erase_end && !power_fail_request) #1_000_000;

    // a power failure leaves the first part erased and the rest as it was
    if (power_fail_request) begin
      int done = int'(real'(length) * ($realtime - erase_start) / duration);
      for (int i = 0; i < done; i++) memory[base + i] = 8'hFF;
      busy_until = $realtime;
      power_fail_request = 0;
    end else if (!(length == SECTOR_BYTES && int'(base) == stuck_sector)) begin
      for (int i = 0; i < length; i++) memory[base + i] = 8'hFF;
    end
    erase_active = 0;
    write_enable = 0;
    count_golden();
  endtask

  // end of a command at CS high
  function automatic void finish_command();
    logic [23:0] page_base = {address[23:8], 8'h00};
    bit refused = !write_enable || busy();
    case (command)
      8'h02: if (byte_count >= 4) begin
        record(command, address, page_data.size(), refused);
        if (!refused) begin
          if (corrupt_next_program && page_data.size() > 0) begin
            page_data[0] ^= 8'h01;
            corrupt_next_program = 0;
          end
          foreach (page_data[i]) begin
            logic [23:0] at = page_base | 24'((address[7:0] + i) % PAGE_BYTES);
            memory[at] = read_byte(at) & page_data[i];
          end
          busy_until = $realtime + page_program_ps;
          write_enable = 0;
          count_golden();
        end
      end
      8'h20, 8'hD8: if (byte_count >= 4) begin
        int length = command == 8'h20 ? SECTOR_BYTES : BLOCK_BYTES;
        record(command, address & ~24'(length - 1), length, refused);
        if (!refused)
          fork
            erase(address, length, command == 8'h20 ? sector_erase_ps : block_erase_ps);
          join_none
      end
      8'h06: if (!busy()) write_enable = 1;
      8'h04: if (!busy()) write_enable = 0;
      default: ;
    endcase
  endfunction

  // A clk_ctrl reset ends the transaction with CS high wherever it is (flash chapter). The device then
  // ignores a program or erase that did not end on a byte boundary, which is still recorded for the guard.
  always @(posedge cs_n) begin
    bit cut = bit_count > 0 && bit_count % 8 != 0;
    if (cut && !ctrl_reset_active)
      check("flash_protocol", 0, $sformatf("flash: CS high after %0d clocks", bit_count));
    if (cut && byte_count >= 4 && command == 8'h02)
      record(command, address, page_data.size(), 1);
    else if (cut && byte_count >= 4 && (command == 8'h20 || command == 8'hD8))
      record(command, address, command == 8'h20 ? SECTOR_BYTES : BLOCK_BYTES, 1);
    else if (bit_count >= 8) finish_command();
    bit_count = 0;
    byte_count = 0;
    drive_enable <= #1000 0;
  end

  always @(negedge cs_n) begin
    bit_count = 0;
    byte_count = 0;
    page_data.delete();
  end

  // mode 0: input on the rising edge, output on the falling edge
  always @(posedge sck) begin
    if (cs_n === 1'b0) begin
      shift_in = {shift_in[6:0], dq[0]};
      bit_count++;
      if (bit_count % 8 == 0) begin
        if (byte_count == 0) begin
          command = shift_in;
          if (!commands.exists(command)) commands[command] = 0;
          commands[command]++;
          check("flash_command", command inside {8'h03, 8'h0B, 8'h02, 8'h20, 8'hD8, 8'h06, 8'h04, 8'h05, 8'h4B},
                $sformatf("flash: unsupported command %02x", command));
          if (busy() && command != 8'h05)
            check("flash_busy", 0, $sformatf("flash: command %02x while busy", command));
        end else if (byte_count <= 3) begin
          address = {address[15:0], shift_in};
        end else if (command == 8'h02) begin
          if (page_data.size() < PAGE_BYTES) page_data.push_back(shift_in);
          else check("flash_protocol", 0, "flash: page program longer than a page");
        end
        byte_count++;
      end
    end
  end

  always @(negedge sck) begin
    if (cs_n === 1'b0) begin
      automatic int data_start = command == 8'h0B ? 5 : 4;
      automatic bit reading = (command == 8'h03 || command == 8'h0B) && byte_count >= data_start;
      automatic bit reading_id = command == 8'h4B && byte_count >= 5;
      if (bit_count % 8 == 0 && bit_count >= 8) begin
        if (command == 8'h05) out_byte = status_byte();
        else if (reading_id) out_byte = byte_count < 13 ? unique_id[63 - 8 * (byte_count - 5) -: 8] : 8'hFF;
        else if (reading) begin
          out_byte = read_byte(address);
          address++;
        end
        out_bit = 7;
      end
      if (command == 8'h05 || reading || reading_id) begin
        drive_enable = 1;
        drive_value = out_byte[out_bit];
        out_bit--;
      end
    end
  end

  // golden bytes that differ from the original, counted at the end of every write and erase
  function automatic void count_golden();
    int changed = 0;
    foreach (memory[key])
      if (key >= golden_base && key < golden_base + golden_bytes && memory[key] != initial_byte(key)) changed++;
    golden_bytes_changed = changed;
  endfunction

endmodule
