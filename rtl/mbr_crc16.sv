module mbr_crc16 (
  input  logic [15:0]  crc_in,
  input  logic [127:0] data,
  output logic [15:0]  crc_out
);

  import mbr_pkg::*;

  // bit-serial form, most significant data bit first
  function automatic logic [15:0] serial_step(logic [15:0] crc, logic [127:0] message);
    logic [15:0] value;
    value = crc;
    for (int position = 127; position >= 0; position--) begin
      if (value[15] ^ message[position]) begin
        value = {value[14:0], 1'b0} ^ CRC_POLY;
      end else begin
        value = {value[14:0], 1'b0};
      end
    end
    return value;
  endfunction

  function automatic logic [15:0][127:0] data_masks();
    logic [15:0][127:0] masks;
    logic [15:0] column;
    for (int position = 0; position < 128; position++) begin
      column = serial_step(16'h0000, 128'd1 << position);
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        masks[bit_index][position] = column[bit_index];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][15:0] state_masks();
    logic [15:0][15:0] masks;
    logic [15:0] column;
    for (int position = 0; position < 16; position++) begin
      column = serial_step(16'd1 << position, 128'd0);
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        masks[bit_index][position] = column[bit_index];
      end
    end
    return masks;
  endfunction

  // the step is linear, so each output bit is the parity of a fixed set of inputs, written as
  // reductions so that synthesis builds balanced trees
  localparam logic [15:0][127:0] DATA_MASK = data_masks();
  localparam logic [15:0][15:0] STATE_MASK = state_masks();

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    assign crc_out[bit_index] = ^(data & DATA_MASK[bit_index]) ^ ^(crc_in & STATE_MASK[bit_index]);
  end

endmodule
