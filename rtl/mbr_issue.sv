module mbr_issue (
  input  logic                  clk,
  input  logic                  rst_n,

  // accept register
  input  logic                  accept_valid,
  input  logic [1:0]            accept_channel,
  input  logic [3:0]            accept_channel_select,
  input  logic                  accept_write,
  input  logic [4:0]            accept_tag,
  input  logic [31:0]           accept_tag_select,
  input  logic [3:0]            accept_bank,
  input  logic [15:0]           accept_bank_select,
  input  logic [23:0]           accept_addr,

  // busy times from the register file
  input  logic [3:0]            read_busy,
  input  logic [3:0]            write_busy,

  // read tags freed by the return path
  input  logic [3:0]            free_valid,
  input  logic [3:0][4:0]       free_tag,

  // write staging
  output logic                  staging_write,
  output logic [6:0]            staging_address,

  // array command register
  output logic                  arr_cmd_valid,
  output logic                  arr_cmd_write,
  output logic [3:0]            arr_cmd_bank,
  output logic [23:0]           arr_cmd_addr,

  // first entry of the array pipeline, beside the command
  output logic                  entry_read,
  output logic                  entry_conflict,
  output logic [1:0]            entry_channel,
  output logic [4:0]            entry_tag,

  // events
  output logic                  passed_valid,
  output logic                  conflict_valid,
  output logic                  tag_error_valid
);

  logic [3:0][31:0] read_tags;
  logic [15:0][3:0] busy_count;

  // checks
  logic [3:0]  channel_tag_held;
  logic [15:0] bank_counting;
  logic        tag_held;
  logic        bank_busy;
  logic        issue;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      channel_tag_held[channel] = |(read_tags[channel] & accept_tag_select);
    end
    for (int bank = 0; bank < 16; bank++) begin
      bank_counting[bank] = busy_count[bank] != 4'd0;
    end
  end

  assign tag_held = |(channel_tag_held & accept_channel_select);
  assign bank_busy = |(bank_counting & accept_bank_select);

  assign passed_valid = accept_valid && !tag_held;
  assign tag_error_valid = accept_valid && tag_held;
  assign conflict_valid = passed_valid && bank_busy;
  assign issue = passed_valid && !bank_busy;

  assign staging_write = passed_valid && accept_write;
  assign staging_address = {accept_channel, accept_tag};

  // read tags in flight, held from the tag check until the return is taken or discarded
  logic [3:0][31:0] tag_set;
  logic [3:0][31:0] tag_free;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      tag_set[channel] = '0;
      tag_free[channel] = '0;
      if (passed_valid && !accept_write && accept_channel_select[channel]) begin
        tag_set[channel] = accept_tag_select;
      end
      if (free_valid[channel]) begin
        tag_free[channel][free_tag[channel]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tags <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        read_tags[channel] <= (read_tags[channel] | tag_set[channel]) & ~tag_free[channel];
      end
    end
  end

  // bank busy counters
  logic [3:0] busy_load;

  assign busy_load = accept_write ? write_busy : read_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else begin
      for (int bank = 0; bank < 16; bank++) begin
        if (issue && accept_bank_select[bank]) begin
          busy_count[bank] <= busy_load;
        end else if (busy_count[bank] != 4'd0) begin
          busy_count[bank] <= busy_count[bank] - 4'd1;
        end
      end
    end
  end

  // array command, zero while not valid
  always_ff @(posedge clk) begin
    if (!rst_n || !issue) begin
      arr_cmd_valid <= 1'b0;
      arr_cmd_write <= 1'b0;
      arr_cmd_bank <= '0;
      arr_cmd_addr <= '0;
    end else begin
      arr_cmd_valid <= 1'b1;
      arr_cmd_write <= accept_write;
      arr_cmd_bank <= accept_bank;
      arr_cmd_addr <= accept_addr;
    end
  end

  // a conflicting read still goes down the pipeline, so that its return keeps the timing of a good one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_read <= 1'b0;
    end else begin
      entry_read <= passed_valid && !accept_write;
    end
  end

  always_ff @(posedge clk) begin
    entry_conflict <= bank_busy;
    entry_channel <= accept_channel;
    entry_tag <= accept_tag;
  end

endmodule
