module mbr_accept (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // partitions
  input  logic [3:0]            req_valid,
  output logic [3:0]            req_ready,
  input  logic [3:0]            req_write,
  input  logic [3:0][4:0]       req_tag,
  input  logic [3:0][3:0]       req_bank,
  input  logic [3:0][23:0]      req_addr,
  input  logic [3:0][255:0]     req_wdata,

  // slot of the current cycle
  output logic [1:0]            slot,
  output logic [3:0]            slot_select,

  // accept register
  output logic                  accept_valid,
  output logic [1:0]            accept_channel,
  output logic [3:0]            accept_channel_select,
  output logic                  accept_write,
  output logic [4:0]            accept_tag,
  output logic [31:0]           accept_tag_select,
  output logic [3:0]            accept_bank,
  output logic [15:0]           accept_bank_select,
  output logic [23:0]           accept_addr,
  output logic [255:0]          accept_wdata
);

  // slot counter
  logic [1:0] slot_next;

  assign slot_next = slot + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
      slot_select <= 4'b0001;
    end else begin
      slot <= slot_next;
      slot_select <= {slot_select[2:0], slot_select[3]};
    end
  end

  // req_ready is high for channel k in slot k alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= '0;
    end else begin
      req_ready <= 4'b0001 << slot_next;
    end
  end

  // a request is taken where req_valid meets this cycle's own req_ready
  logic [3:0]   take;
  logic         take_any;
  logic         take_write;
  logic [4:0]   select_tag;
  logic [3:0]   select_bank;
  logic [23:0]  select_addr;
  logic [255:0] select_wdata;

  assign take = req_valid & req_ready;
  assign take_any = |take;
  assign take_write = |(take & req_write);

  always_comb begin
    select_tag = '0;
    select_bank = '0;
    select_addr = '0;
    select_wdata = '0;
    for (int channel = 0; channel < 4; channel++) begin
      select_tag = select_tag | (req_tag[channel] & {5{req_ready[channel]}});
      select_bank = select_bank | (req_bank[channel] & {4{req_ready[channel]}});
      select_addr = select_addr | (req_addr[channel] & {24{req_ready[channel]}});
      select_wdata = select_wdata | (req_wdata[channel] & {256{req_ready[channel]}});
    end
  end

  // accept register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= take_any;
    end
  end

  logic command_clk;
  logic word_clk;

  mbr_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take_any),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  mbr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take_write),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // the checks in the next cycle index by one-hot copies, so that they stay shallow
  always_ff @(posedge command_clk) begin
    accept_channel <= slot;
    accept_channel_select <= req_ready;
    accept_write <= take_write;
    accept_tag <= select_tag;
    accept_tag_select <= 32'd1 << select_tag;
    accept_bank <= select_bank;
    accept_bank_select <= 16'd1 << select_bank;
    accept_addr <= select_addr;
  end

  always_ff @(posedge word_clk) begin
    accept_wdata <= select_wdata;
  end

endmodule
