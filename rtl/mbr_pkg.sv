package mbr_pkg;

  // request header
  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;

  // return header
  localparam logic [7:0] OP_RETURN = 8'h81;

  // return status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CONFLICT = 2'd1;

  // header fields
  localparam int OPCODE_LSB = 0;
  localparam int TAG_LSB = 8;
  localparam int BANK_LSB = 16;
  localparam int STATUS_LSB = 16;
  localparam int ADDR_LSB = 32;

  // crc-16, polynomial x^16 + x^12 + x^5 + 1, preset to all ones
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // array timing in core cycles after the command
  localparam int ARRAY_WRITE_DELAY = 4;
  localparam int ARRAY_READ_DELAY = 8;

endpackage
