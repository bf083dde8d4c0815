module mbr_regfile (
  input  logic                  ctl_clk,
  input  logic                  ctl_rst_n,

  // manager
  input  logic                  axil_awvalid,
  output logic                  axil_awready,
  input  logic [11:2]           axil_awaddr,
  input  logic                  axil_wvalid,
  output logic                  axil_wready,
  input  logic [31:0]           axil_wdata,
  input  logic [3:0]            axil_wstrb,
  output logic                  axil_bvalid,
  input  logic                  axil_bready,
  output logic [1:0]            axil_bresp,
  input  logic                  axil_arvalid,
  output logic                  axil_arready,
  input  logic [11:2]           axil_araddr,
  output logic                  axil_rvalid,
  input  logic                  axil_rready,
  output logic [31:0]           axil_rdata,
  output logic [1:0]            axil_rresp,
  output logic                  ctl_irq,

  // bank busy times for the core pipeline
  output logic [3:0]            read_busy,
  output logic [3:0]            write_busy,

  // status in core_clk
  output logic                  clear_valid,
  output logic                  clear_counter,
  output logic [4:0]            clear_counter_index,
  output logic [15:0]           clear_bank_conflict,
  output logic [3:0][4:0]       clear_channel_error,
  output logic [9:0]            read_address,
  input  logic [19:0]           read_data,
  input  logic [2:0]            irq_status
);

  localparam logic [31:0] ID = 32'h4D425202;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_BUSY_TIME = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_BANK_CONFLICT = 10'h004;
  localparam logic [9:0] ADDRESS_CHANNEL_ERROR = 10'h005;
  localparam logic [4:0] ADDRESS_COUNTERS = 5'b00010;

  logic [1:0]  reset_delay;
  logic        logic_rst_n;
  logic        port_rst_n;

  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;

  logic [9:0]  write_address;
  logic        write_address_valid;
  logic        write_address_valid_next;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_data_valid;
  logic        write_data_valid_next;
  logic        write_execute;
  logic        bvalid_next;
  logic [31:0] write_mask;

  logic        read_pending;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic        read_mapped;

  logic        write_counter;
  logic        write_mapped;
  logic        write_error;
  logic        read_error;

  logic [2:0]  irq_enable;

  // the ports take ctl_rst_n itself and the rest a copy two cycles later, so that a ready falls two cycles before
  // the logic behind it enters reset, and rises only after that logic has left reset
  always_ff @(posedge ctl_clk) begin
    reset_delay <= {reset_delay[0], ctl_rst_n};
  end

  assign logic_rst_n = reset_delay[1];
  assign port_rst_n = ctl_rst_n && logic_rst_n;

  assign aw_handshake = axil_awvalid && axil_awready;
  assign w_handshake = axil_wvalid && axil_wready;
  assign ar_handshake = axil_arvalid && axil_arready;

  // write address and data
  always_ff @(posedge ctl_clk) begin
    if (aw_handshake) begin
      write_address <= axil_awaddr;
    end
    if (w_handshake) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  assign write_execute = write_address_valid && write_data_valid;
  assign write_address_valid_next = (write_address_valid || aw_handshake) && !write_execute;
  assign write_data_valid_next = (write_data_valid || w_handshake) && !write_execute;
  assign bvalid_next = write_execute || (axil_bvalid && !axil_bready);

  always_ff @(posedge ctl_clk) begin
    if (!logic_rst_n) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
    end else begin
      write_address_valid <= write_address_valid_next;
      write_data_valid <= write_data_valid_next;
    end
  end

  // write channels
  always_ff @(posedge ctl_clk) begin
    if (!port_rst_n) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      axil_awready <= !write_address_valid_next && !bvalid_next;
      axil_wready <= !write_data_valid_next && !bvalid_next;
      axil_bvalid <= bvalid_next;
    end
  end

  // write decode
  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_write_mask
    assign write_mask[8*byte_index +: 8] = {8{write_strobe[byte_index]}};
  end

  assign write_counter = write_address[9:5] == ADDRESS_COUNTERS;

  always_comb begin
    case (write_address)
      ADDRESS_ID: write_mapped = 1'b1;
      ADDRESS_BUSY_TIME: write_mapped = 1'b1;
      ADDRESS_IRQ_ENABLE: write_mapped = 1'b1;
      ADDRESS_IRQ_STATUS: write_mapped = 1'b1;
      ADDRESS_BANK_CONFLICT: write_mapped = 1'b1;
      ADDRESS_CHANNEL_ERROR: write_mapped = 1'b1;
      default: write_mapped = write_counter;
    endcase
  end

  // responses are OKAY (0) or SLVERR (2)
  always_ff @(posedge ctl_clk) begin
    if (!logic_rst_n) begin
      write_error <= 1'b0;
    end else if (write_execute) begin
      write_error <= !write_mapped;
    end
  end

  assign axil_bresp = {write_error, 1'b0};

  // control registers
  always_ff @(posedge ctl_clk) begin
    if (!logic_rst_n) begin
      read_busy <= 4'd4;
      write_busy <= 4'd4;
      irq_enable <= '0;
    end else if (write_execute) begin
      if (write_address == ADDRESS_BUSY_TIME && write_strobe[0]) begin
        read_busy <= write_data[3:0];
      end
      if (write_address == ADDRESS_BUSY_TIME && write_strobe[1]) begin
        write_busy <= write_data[11:8];
      end
      if (write_address == ADDRESS_IRQ_ENABLE && write_strobe[0]) begin
        irq_enable <= write_data[2:0];
      end
    end
  end

  // clears act at the core edge in the middle of the write's cycle, before the response rises at its end
  assign clear_valid = write_execute;
  assign clear_counter = write_counter;
  assign clear_counter_index = write_address[4:0];

  always_comb begin
    clear_bank_conflict = '0;
    clear_channel_error = '0;
    if (write_address == ADDRESS_BANK_CONFLICT) begin
      clear_bank_conflict = write_data[15:0] & write_mask[15:0];
    end
    if (write_address == ADDRESS_CHANNEL_ERROR) begin
      for (int channel = 0; channel < 4; channel++) begin
        clear_channel_error[channel] = write_data[8*channel +: 5] & write_mask[8*channel +: 5];
      end
    end
  end

  // read address
  always_ff @(posedge ctl_clk) begin
    if (ar_handshake) begin
      read_address <= axil_araddr;
    end
  end

  assign rvalid_next = read_pending || (axil_rvalid && !axil_rready);

  always_ff @(posedge ctl_clk) begin
    if (!logic_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ar_handshake;
    end
  end

  // read channels
  always_ff @(posedge ctl_clk) begin
    if (!port_rst_n) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      axil_arready <= !ar_handshake && !rvalid_next;
      axil_rvalid <= rvalid_next;
    end
  end

  // read select, where the status registers come from the core side
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_address)
      ADDRESS_ID: begin
        read_value = ID;
      end
      ADDRESS_BUSY_TIME: begin
        read_value[3:0] = read_busy;
        read_value[11:8] = write_busy;
      end
      ADDRESS_IRQ_ENABLE: begin
        read_value[2:0] = irq_enable;
      end
      ADDRESS_IRQ_STATUS: begin
        read_value[2:0] = read_data[2:0];
      end
      ADDRESS_BANK_CONFLICT: begin
        read_value[15:0] = read_data[15:0];
      end
      ADDRESS_CHANNEL_ERROR: begin
        for (int channel = 0; channel < 4; channel++) begin
          read_value[8*channel +: 5] = read_data[5*channel +: 5];
        end
      end
      default: begin
        if (read_address[9:5] == ADDRESS_COUNTERS) begin
          read_value[15:0] = read_data[15:0];
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (read_pending) begin
      axil_rdata <= read_value;
    end
  end

  // response bits are control outputs, so they are known from reset on
  always_ff @(posedge ctl_clk) begin
    if (!logic_rst_n) begin
      read_error <= 1'b0;
    end else if (read_pending) begin
      read_error <= !read_mapped;
    end
  end

  assign axil_rresp = {read_error, 1'b0};

  // interrupt
  always_ff @(posedge ctl_clk) begin
    if (!port_rst_n) begin
      ctl_irq <= 1'b0;
    end else begin
      ctl_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
