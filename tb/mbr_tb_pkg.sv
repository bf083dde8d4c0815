package mbr_tb_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  // frames
  typedef logic [127:0] flit_t;
  typedef logic [3:0][127:0] frame_t;

  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_RETURN = 8'h81;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CONFLICT = 2'd1;
  localparam logic [1:0] STATUS_ARRAY_ERROR = 2'd2;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_BUSY_TIME = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_BANK_CONFLICT = 12'h010;
  localparam logic [11:0] REG_CHANNEL_ERROR = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h4D425202;
  localparam logic [31:0] BUSY_TIME_RESET = 32'h0000_0404;

  localparam int COUNT_READ = 0;
  localparam int COUNT_WRITE = 1;
  localparam int COUNT_CONFLICT = 2;
  localparam int COUNT_CRC = 3;
  localparam int COUNT_FRAME = 4;
  localparam int COUNT_OVERFLOW = 5;
  localparam int COUNT_TAG = 6;
  localparam int COUNT_DISCARD = 7;

  localparam int ERROR_CRC = 0;
  localparam int ERROR_FRAME = 1;
  localparam int ERROR_OVERFLOW = 2;
  localparam int ERROR_TAG = 3;
  localparam int ERROR_DISCARD = 4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // the specification's read latency limit in core cycles
  localparam int LATENCY_LIMIT = 40;

  function automatic logic [11:0] counter_address(int channel, int counter);
    return 12'(12'h100 + 32 * channel + 4 * counter);
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      COUNT_READ: return "READ_COUNT";
      COUNT_WRITE: return "WRITE_COUNT";
      COUNT_CONFLICT: return "CONFLICT_COUNT";
      COUNT_CRC: return "CRC_ERROR_COUNT";
      COUNT_FRAME: return "FRAME_ERROR_COUNT";
      COUNT_OVERFLOW: return "OVERFLOW_COUNT";
      COUNT_TAG: return "TAG_ERROR_COUNT";
      default: return "DISCARD_COUNT";
    endcase
  endfunction

  function automatic string access_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // failures
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 30) begin
      realtime now = $realtime;
      $display("BENCH FAIL at %0.3f ns: %s", now / 1000.0, message);
    end
  endfunction

  // random numbers, identical in every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed, string name);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed) * 32'h85EB_CA6B};
    foreach (name[i]) begin
      random_state = (random_state ^ 64'(name[i])) * 64'h0000_0100_0000_01B3;
    end
    if (random_state == 0) begin
      random_state = 64'd1;
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [255:0] random256();
    return {random128(), random128()};
  endfunction

  // crc-16, polynomial 0x1021, preset 0xffff, message taken from its top bit down
  function automatic logic [15:0] crc16(logic [383:0] message, int bits);
    logic [15:0] crc = 16'hFFFF;
    for (int i = bits - 1; i >= 0; i--) begin
      logic feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc ^= 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] frame_crc(frame_t frame);
    return crc16({frame[0], frame[1], frame[2]}, 384);
  endfunction

  function automatic frame_t request_frame(logic [7:0] opcode, logic [4:0] tag, logic [3:0] bank,
                                           logic [23:0] address, logic [255:0] wdata);
    frame_t frame = '0;
    frame[0][7:0] = opcode;
    frame[0][12:8] = tag;
    frame[0][19:16] = bank;
    frame[0][55:32] = address;
    frame[1] = wdata[127:0];
    frame[2] = wdata[255:128];
    frame[3][15:0] = frame_crc(frame);
    return frame;
  endfunction

  function automatic bit request_reserved_clear(frame_t frame);
    return frame[0][15:13] == 0 && frame[0][31:20] == 0 && frame[0][127:56] == 0 && frame[3][127:16] == 0;
  endfunction

  // the word the array model returns for an address never written
  function automatic logic [255:0] fill_word(logic [3:0] bank, logic [23:0] address);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = {4'(i), bank, address} ^ 32'hC3A5_0000;
    end
    return word;
  endfunction

endpackage
