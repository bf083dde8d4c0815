module mbr_status (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,
  input  logic            ctl_high,

  // pipeline events
  input  logic            accept_valid,
  input  logic            accept_write,
  input  logic [1:0]      accept_channel,
  input  logic            conflict_valid,
  input  logic [1:0]      conflict_channel,
  input  logic [3:0]      conflict_bank,
  input  logic            tag_error_valid,
  input  logic [1:0]      tag_error_channel,
  input  logic [3:0]      discard,

  // partition events
  input  logic [3:0]      crc_error,
  input  logic [3:0]      frame_error,
  input  logic [3:0]      overflow,

  // register file, in ctl_clk
  input  logic            clear_valid,
  input  logic            clear_counter,
  input  logic [4:0]      clear_counter_index,
  input  logic [15:0]     clear_bank_conflict,
  input  logic [3:0][4:0] clear_channel_error,
  input  logic [9:0]      read_address,
  output logic [19:0]     read_data,
  output logic [2:0]      irq_status
);

  // counter order within a channel, as in the register map
  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int CONFLICT = 2;
  localparam int CRC_ERROR = 3;
  localparam int FRAME_ERROR = 4;
  localparam int OVERFLOW = 5;
  localparam int TAG_ERROR = 6;
  localparam int DISCARD = 7;

  // word addresses
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_BANK_CONFLICT = 10'h004;
  localparam logic [9:0] ADDRESS_CHANNEL_ERROR = 10'h005;
  localparam logic [4:0] ADDRESS_COUNTERS = 5'b00010;

  logic                  accept_valid_q;
  logic                  accept_write_q;
  logic [1:0]            accept_channel_q;
  logic                  conflict_valid_q;
  logic [1:0]            conflict_channel_q;
  logic [3:0]            conflict_bank_q;
  logic                  tag_error_valid_q;
  logic [1:0]            tag_error_channel_q;
  logic [3:0]            discard_q;
  logic [3:0]            crc_error_q;
  logic [3:0]            frame_error_q;
  logic [3:0]            overflow_q;

  logic [3:0][7:0]       count_event;
  logic [15:0]           bank_event;
  logic [3:0][4:0]       channel_event;

  logic                  clear_strobe;
  logic [15:0]           bank_clear;
  logic [3:0][4:0]       channel_clear;

  logic [3:0][7:0][15:0] counters;
  logic [15:0]           bank_conflict;
  logic [15:0]           bank_conflict_next;
  logic [3:0][4:0]       channel_error;
  logic [3:0][4:0]       channel_error_next;
  logic [19:0]           read_value;
  logic [3:0]            channel_fault;
  logic [3:0]            channel_fault_next;
  logic [3:0]            channel_discard;
  logic [3:0]            channel_discard_next;

  // event inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      accept_valid_q <= 1'b0;
      conflict_valid_q <= 1'b0;
      tag_error_valid_q <= 1'b0;
      discard_q <= '0;
      crc_error_q <= '0;
      frame_error_q <= '0;
      overflow_q <= '0;
    end else begin
      accept_valid_q <= accept_valid;
      conflict_valid_q <= conflict_valid;
      tag_error_valid_q <= tag_error_valid;
      discard_q <= discard;
      crc_error_q <= crc_error;
      frame_error_q <= frame_error;
      overflow_q <= overflow;
    end
  end

  always_ff @(posedge core_clk) begin
    accept_write_q <= accept_write;
    accept_channel_q <= accept_channel;
    conflict_channel_q <= conflict_channel;
    conflict_bank_q <= conflict_bank;
    tag_error_channel_q <= tag_error_channel;
  end

  // event decode
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      count_event[channel][READ] = accept_valid_q && !accept_write_q && accept_channel_q == 2'(channel);
      count_event[channel][WRITE] = accept_valid_q && accept_write_q && accept_channel_q == 2'(channel);
      count_event[channel][CONFLICT] = conflict_valid_q && conflict_channel_q == 2'(channel);
      count_event[channel][CRC_ERROR] = crc_error_q[channel];
      count_event[channel][FRAME_ERROR] = frame_error_q[channel];
      count_event[channel][OVERFLOW] = overflow_q[channel];
      count_event[channel][TAG_ERROR] = tag_error_valid_q && tag_error_channel_q == 2'(channel);
      count_event[channel][DISCARD] = discard_q[channel];
      channel_event[channel] = count_event[channel][DISCARD:CRC_ERROR];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_event[bank] = conflict_valid_q && conflict_bank_q == 4'(bank);
    end
  end

  // the register file holds a clear for a whole ctl_clk cycle, and it acts in the first core cycle of it only
  assign clear_strobe = clear_valid && ctl_high;
  assign bank_clear = clear_bank_conflict & {16{clear_strobe}};
  assign channel_clear = clear_channel_error & {20{clear_strobe}};

  // saturating counters
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    for (genvar kind = 0; kind < 8; kind++) begin : g_counter
      logic        clear;
      logic [15:0] count;
      logic        count_clk;

      assign clear = clear_strobe && clear_counter && clear_counter_index == 5'(8 * channel + kind);

      // a counter takes a clock only in reset, at its clear and at its events
      mbr_clock_gate u_count_gate (
        .clk         (core_clk),
        .enable      (!core_rst_n || clear || count_event[channel][kind]),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      // an event in the cycle of the clear is counted after it
      always_ff @(posedge count_clk) begin
        if (!core_rst_n) begin
          count <= '0;
        end else if (clear) begin
          count <= {15'd0, count_event[channel][kind]};
        end else if (count_event[channel][kind] && count != 16'hFFFF) begin
          count <= count + 16'd1;
        end
      end

      assign counters[channel][kind] = count;
    end
  end

  // sticky bits, where a new event wins over its clear
  assign bank_conflict_next = bank_event | (bank_conflict & ~bank_clear);
  assign channel_error_next = channel_event | (channel_error & ~channel_clear);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_conflict <= '0;
      channel_error <= '0;
    end else begin
      bank_conflict <= bank_conflict_next;
      channel_error <= channel_error_next;
    end
  end

  // IRQ_STATUS splits each channel's sticky bits into its errors (bit 1) and DISCARD (bit 2)
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      channel_fault[channel] = |channel_error[channel][TAG_ERROR - CRC_ERROR:0];
      channel_fault_next[channel] = |channel_error_next[channel][TAG_ERROR - CRC_ERROR:0];
      channel_discard[channel] = channel_error[channel][DISCARD - CRC_ERROR];
      channel_discard_next[channel] = channel_error_next[channel][DISCARD - CRC_ERROR];
    end
  end

  // read select
  always_comb begin
    read_value = '0;
    if (read_address[9:5] == ADDRESS_COUNTERS) begin
      read_value[15:0] = counters[read_address[4:3]][read_address[2:0]];
    end else begin
      case (read_address)
        ADDRESS_IRQ_STATUS: begin
          read_value[0] = |bank_conflict;
          read_value[1] = |channel_fault;
          read_value[2] = |channel_discard;
        end
        ADDRESS_BANK_CONFLICT: begin
          read_value[15:0] = bank_conflict;
        end
        ADDRESS_CHANNEL_ERROR: begin
          read_value = channel_error;
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

  // taken at the falling ctl_clk edge, so that they are steady at the rising edge where the register file reads
  // them, also in a zero-delay simulation, where ctl_clk rises a delta after core_clk and would see new values
  always_ff @(posedge core_clk) begin
    if (ctl_high) begin
      read_data <= read_value;
    end
  end

  // the sticky bits as they leave that edge, so that the interrupt falls together with a clear acting there
  always_ff @(posedge core_clk) begin
    if (ctl_high) begin
      irq_status[0] <= |bank_conflict_next;
      irq_status[1] <= |channel_fault_next;
      irq_status[2] <= |channel_discard_next;
    end
  end

endmodule
