diff -ruN a/tb/mbr_ref_pkg.sv b/tb/mbr_ref_pkg.sv
--- a/tb/mbr_ref_pkg.sv
+++ b/tb/mbr_ref_pkg.sv
@@ -52,6 +52,25 @@
     int busy;
   } issue_t;
 
+  // IRQ_STATUS from BANK_CONFLICT and CHANNEL_ERROR as read
+  function automatic logic [31:0] irq_status_of(logic [31:0] bank_conflict, logic [31:0] channel_error);
+    logic [31:0] status = '0;
+    status[0] = |bank_conflict[15:0];
+    for (int c = 0; c < 4; c++) begin
+      status[1] = status[1] | (|channel_error[8 * c +: ERROR_DISCARD]);
+      status[2] = status[2] | channel_error[8 * c + ERROR_DISCARD];
+    end
+    return status;
+  endfunction
+
+  // IRQ_ENABLE after a write, which only byte strobe 0 lets in
+  function automatic logic [31:0] irq_enable_after(logic [31:0] value, logic [31:0] data, logic [3:0] strobe);
+    if (strobe[0]) begin
+      value = {29'h0, data[2:0]};
+    end
+    return value;
+  endfunction
+
   class mbr_ref_model;
 
     real period_ns;
diff -ruN a/tb/mbr_tb.sv b/tb/mbr_tb.sv
--- a/tb/mbr_tb.sv
+++ b/tb/mbr_tb.sv
@@ -120,6 +120,7 @@
 
   // run settings
   string test_name = "workload";
+  string later_tests [$];
   int    seed = 1;
   real   period_ns = 1.0;
   int    period_ps = 1000;
@@ -1044,7 +1045,7 @@
         fail($sformatf("%s: CHANNEL_ERROR reads 0x%08h, expected 0x%08h", where, value, expected_error));
       end
 
-      status = {30'h0, |expected_error, |expected_conflict};
+      status = irq_status_of(expected_conflict, expected_error);
       expect_register(REG_IRQ_STATUS, status, where);
       @(posedge ctl_clk_out);
       @(posedge ctl_clk_out);
@@ -1112,6 +1113,22 @@
     finish_run();
   end
 
+  // +test= may name several tests, separated by commas, which run one after another; the first sets the clocks
+  function automatic void split_tests();
+    string names = test_name;
+    int    start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        if (start == 0) begin
+          test_name = names.substr(0, i - 1);
+        end else begin
+          later_tests.push_back(names.substr(start, i - 1));
+        end
+        start = i + 1;
+      end
+    end
+  endfunction
+
   function automatic void finish_run();
     $display("FIGURE cycles %0d", cycle);
     if (model.checked_reads > 0) begin
@@ -1132,6 +1149,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    split_tests();
     random_seed(seed, test_name);
     half_ps[CORE] = even_ps(period_ns / 2.0);
     period_ps = 2 * half_ps[CORE];
@@ -1163,6 +1181,12 @@
     clocks_run = 1;
     bench.power_up();
     bench.run_test();
+    foreach (later_tests[i]) begin
+      bench.checkpoint($sformatf("end of %s", test_name));
+      test_name = later_tests[i];
+      random_seed(seed, test_name);
+      bench.run_test();
+    end
     bench.drain();
     bench.check_registers("end of run");
     finish_run();
diff -ruN a/tb/mbr_tb_pkg.sv b/tb/mbr_tb_pkg.sv
--- a/tb/mbr_tb_pkg.sv
+++ b/tb/mbr_tb_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] REG_BANK_CONFLICT = 12'h010;
   localparam logic [11:0] REG_CHANNEL_ERROR = 12'h014;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D425201;
+  localparam logic [31:0] ID_VALUE = 32'h4D425202;
   localparam logic [31:0] BUSY_TIME_RESET = 32'h0000_0404;
 
   localparam int COUNT_READ = 0;
diff -ruN a/tb/mbr_tb_tests.svh b/tb/mbr_tb_tests.svh
--- a/tb/mbr_tb_tests.svh
+++ b/tb/mbr_tb_tests.svh
@@ -50,6 +50,11 @@
     "saturation": test_saturation();
     "saturation_long": test_saturation_long();
     "event_timing": test_event_timing();
+    "release_id": test_release_id();
+    "irq_enable": test_irq_enable();
+    "irq_status": test_irq_status();
+    "discard_irq": test_discard_irq();
+    "discard_clear": test_discard_clear();
     default: fail($sformatf("unknown test %s", test_name));
   endcase
 endtask
@@ -860,7 +865,7 @@
   write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h0);
   expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after a write with no strobes");
   write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-  expect_register(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after writing ones");
+  expect_register(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after writing ones");
   write_register(REG_IRQ_ENABLE, 0);
   write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
   expect_register(REG_IRQ_STATUS, 0, "IRQ_STATUS after a write");
@@ -1795,3 +1800,578 @@
     end
   end
 endtask
+
+// Release 1.3: IRQ_ENABLE bit 2 and IRQ_STATUS bit 2 (DISCARD), with IRQ_STATUS bit 1 left to the other error bits
+task automatic set_irq_enable(logic [31:0] value);
+  write_register(REG_IRQ_ENABLE, value);
+  irq_enable_value = value;
+endtask
+
+// ctl_irq as the next ctl_clk edge leaves it
+task automatic irq_after_edge(output logic value);
+  @(posedge ctl_clk_out);
+  #(launch_ps);
+  value = ctl_irq;
+endtask
+
+// the identifier of the metal revision, with the low address bits set and after each reset
+task automatic test_release_id();
+  for (int i = 0; i < 4; i++) begin
+    expect_register(REG_ID | 12'(i), ID_VALUE, "ID with low address bits set");
+  end
+  write_register(REG_ID, ~ID_VALUE);
+  expect_register(REG_ID, ID_VALUE, "ID after a write of its complement");
+  reset_pulse(0, 1, 0, 0, 8);
+  expect_register(REG_ID, ID_VALUE, "ID in the first access after a ctl reset");
+  reset_pulse(1, 0, 0, 0, 10);
+  expect_register(REG_ID, ID_VALUE, "ID in the first access after a core reset");
+  reset_pulse(1, 1, 4'hF, 4'hF, 10);
+  expect_register(REG_ID, ID_VALUE, "ID after every reset together");
+endtask
+
+// IRQ_ENABLE through every byte strobe pattern and each reset
+task automatic test_irq_enable();
+  logic [31:0] value = 0;
+  logic [31:0] data;
+  logic [3:0]  strobe;
+
+  // each write tries to turn bit 2 over, so that only strobe 0 may change it
+  set_irq_enable(0);
+  for (int i = 0; i < 32; i++) begin
+    strobe = 4'(i);
+    data = random32();
+    data[2] = !value[2];
+    write_register(REG_IRQ_ENABLE, data, strobe);
+    value = irq_enable_after(value, data, strobe);
+    irq_enable_value = value;
+    expect_register(REG_IRQ_ENABLE, value, $sformatf("IRQ_ENABLE after writing 0x%08h with strobes %b", data, strobe));
+  end
+
+  // a ctl reset clears the field, and the core, receive and transmit resets leave it
+  set_irq_enable(32'h4);
+  reset_pulse(1, 0, 0, 0, 10);
+  expect_register(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE in the first access after a core reset");
+  reset_pulse(0, 0, 4'hF, 4'hF, 10);
+  expect_register(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE after receive and transmit resets");
+  reset_pulse(0, 1, 0, 0, 8);
+  expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE in the first access after a ctl reset");
+  set_irq_enable(32'h7);
+  reset_pulse(1, 1, 4'hF, 4'hF, 10);
+  expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after every reset together");
+
+  // written and read while the core is in reset
+  after_core_edge();
+  assert_resets(1, 0, 0, 0);
+  set_irq_enable(32'h4);
+  expect_register(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE written during a core reset");
+  release_resets(1, 0, 0, 0);
+  expect_register(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE after the core reset it was written in");
+  set_irq_enable(0);
+endtask
+
+// IRQ_STATUS against the sticky bits read just before it, and ctl_irq under every IRQ_ENABLE value
+task automatic expect_irq_status(string where, logic [31:0] expected);
+  logic [31:0] conflict;
+  logic [31:0] error;
+  logic [31:0] enable = irq_enable_value;
+  logic        irq;
+
+  read_register(REG_BANK_CONFLICT, conflict);
+  read_register(REG_CHANNEL_ERROR, error);
+  if (irq_status_of(conflict, error) !== expected) begin
+    fail($sformatf("%s: BANK_CONFLICT 0x%08h and CHANNEL_ERROR 0x%08h give IRQ_STATUS 0x%0h, where the stimulus gives 0x%0h",
+                   where, conflict, error, irq_status_of(conflict, error), expected));
+  end
+  expect_register(REG_IRQ_STATUS, expected, where);
+  for (int value = 0; value < 8; value++) begin
+    set_irq_enable(32'(value));
+    irq_after_edge(irq);
+    if (irq !== |(expected[2:0] & 3'(value))) begin
+      fail($sformatf("%s: ctl_irq is %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", where, irq, expected, value));
+    end
+  end
+  set_irq_enable(enable);
+endtask
+
+// each set bit of CHANNEL_ERROR cleared alone, in random order, with IRQ_STATUS and ctl_irq after each clear
+task automatic clear_one_by_one(logic [31:0] bits, logic [31:0] conflict, string where);
+  logic [31:0] remaining = bits;
+  logic [31:0] status;
+  logic        irq;
+  int          positions [$];
+  int          position;
+
+  for (int i = 0; i < 32; i++) begin
+    if (bits[i]) begin
+      positions.push_back(i);
+    end
+  end
+  while (positions.size() > 0) begin
+    position = positions[random_range(0, positions.size() - 1)];
+    foreach (positions[i]) begin
+      if (positions[i] == position) begin
+        positions.delete(i);
+        break;
+      end
+    end
+    write_register(REG_CHANNEL_ERROR, 32'h1 << position);
+    remaining[position] = 1'b0;
+    model.channel_error[position / 8][position % 8] = 0;
+    status = irq_status_of(conflict, remaining);
+    expect_register(REG_CHANNEL_ERROR, remaining, $sformatf("CHANNEL_ERROR after clearing bit %0d (%s)", position, where));
+    expect_register(REG_IRQ_STATUS, status, $sformatf("IRQ_STATUS after clearing CHANNEL_ERROR bit %0d (%s)", position,
+                                                      where));
+    irq_after_edge(irq);
+    if (irq !== |(status[2:0] & irq_enable_value[2:0])) begin
+      fail($sformatf("%s: ctl_irq is %b after clearing CHANNEL_ERROR bit %0d, with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h",
+                     where, irq, position, status, irq_enable_value));
+    end
+  end
+endtask
+
+// one event of a CHANNEL_ERROR kind other than DISCARD; an overflow burst of stray flits also sets FRAME_ERROR
+task automatic channel_error_event(int c, int error_bit);
+  frame_t     frame;
+  logic [4:0] tag;
+  case (error_bit)
+    ERROR_CRC: send_crc_error(c);
+    ERROR_FRAME: begin
+      frame = directed_frame(c, 1'b0, fresh_tag(c), 4 * c, random_range(0, 63));
+      frame[0][7:0] = 8'h00;
+      send_frame(c, recrc(frame));
+    end
+    ERROR_TAG: begin
+      tag = 5'(fresh_tag(c));
+      send_request(c, 1'b0, tag, 4 * c, channel_address(c, random_range(0, 63)));
+      send_request(c, 1'b0, tag, 4 * c + 1, channel_address(c, random_range(64, 127)));
+      send_request(c, 1'b0, fresh_tag(c), 4 * c + 2, channel_address(c, random_range(64, 127)));
+    end
+    default: begin
+      half_ps[RX + c] = half_ps[CORE] / 2;
+      model.overflow_episodes[c] = 4;
+      model.latency_exempt[c] = 1;
+      for (int i = 0; i < 48; i++) begin
+        send_flit(c, 1'b1, 1'b0, random128());
+      end
+      drain();
+      // a flit dropped at the end of the burst marks the next flit written
+      send_flit(c, 1'b1, 1'b0, random128());
+      drain();
+      half_ps[RX + c] = half_ps[CORE];
+      model.overflow_episodes[c] = 0;
+      model.latency_exempt[c] = 0;
+    end
+  endcase
+endtask
+
+// one read on each channel of the mask, discarded while its transmit side is held in reset
+task automatic discard_reads(logic [3:0] channels);
+  after_core_edge();
+  assert_resets(0, 0, 0, channels);
+  for (int c = 0; c < 4; c++) begin
+    model.tx_held[c] = channels[c];
+  end
+  wait_cycles(20);
+  for (int c = 0; c < 4; c++) begin
+    if (channels[c]) begin
+      send_request(c, 1'b0, fresh_tag(c), 4 * c + 2, channel_address(c, random_range(128, 191)));
+    end
+  end
+  wait_all_sent();
+  wait_cycles(60);
+  after_core_edge();
+  release_resets(0, 0, 0, channels);
+  drain();
+endtask
+
+// IRQ_STATUS bits 1 and 2 with only DISCARD bits set, only the other CHANNEL_ERROR bits, and both
+task automatic test_irq_status();
+  int          kinds [4] = '{ERROR_CRC, ERROR_FRAME, ERROR_OVERFLOW, ERROR_TAG};
+  logic [31:0] error;
+  logic [31:0] caused = 0;
+  logic [31:0] discards = 0;
+  logic [3:0]  discard_channels;
+  int          first;
+  int          conflict_bank;
+
+  // the other error kinds, one on each channel
+  for (int i = 3; i > 0; i--) begin
+    int j = random_range(0, i);
+    int keep = kinds[i];
+    kinds[i] = kinds[j];
+    kinds[j] = keep;
+  end
+  for (int c = 0; c < 4; c++) begin
+    if (kinds[c] == ERROR_OVERFLOW) begin
+      channel_error_event(c, ERROR_OVERFLOW);
+    end
+  end
+  for (int c = 0; c < 4; c++) begin
+    if (kinds[c] != ERROR_OVERFLOW) begin
+      channel_error_event(c, kinds[c]);
+    end
+    caused[8 * c + kinds[c]] = 1'b1;
+  end
+  drain();
+  read_register(REG_CHANNEL_ERROR, error);
+  if ((error & caused) !== caused || (error & 32'h1010_1010) !== 0) begin
+    fail($sformatf("CHANNEL_ERROR reads 0x%08h after error events that set 0x%08h and no discard", error, caused));
+  end
+  set_irq_enable(32'h2);
+  expect_irq_status("IRQ_STATUS with error bits alone", 32'h2);
+  clear_one_by_one(error, 0, "error bits alone");
+
+  // discards alone, on every channel
+  discard_reads(4'hF);
+  discards = 32'h1010_1010;
+  expect_register(REG_CHANNEL_ERROR, discards, "CHANNEL_ERROR after discards alone");
+  set_irq_enable(32'h4);
+  expect_irq_status("IRQ_STATUS with DISCARD bits alone", 32'h4);
+  clear_one_by_one(discards, 0, "DISCARD bits alone");
+
+  // both, on two channels each, with a bank conflict beside them
+  first = random_range(0, 3);
+  discard_channels = 4'(1 << first) | 4'(1 << ((first + random_range(1, 3)) % 4));
+  caused = 0;
+  discards = 0;
+  for (int c = 0; c < 4; c++) begin
+    if (discard_channels[c]) begin
+      discards[8 * c + ERROR_DISCARD] = 1'b1;
+    end else begin
+      caused[8 * c + kinds[c]] = 1'b1;
+      conflict_bank = 4 * c + 3;
+    end
+  end
+
+  // the conflict goes first, so that the banks that the error events use are idle
+  set_busy_time(15, 15);
+  send_request(conflict_bank / 4, 1'b1, fresh_tag(conflict_bank / 4), conflict_bank,
+               channel_address(conflict_bank / 4, 200));
+  send_request(conflict_bank / 4, 1'b1, fresh_tag(conflict_bank / 4), conflict_bank,
+               channel_address(conflict_bank / 4, 201));
+  send_request(conflict_bank / 4, 1'b1, fresh_tag(conflict_bank / 4), conflict_bank - 1,
+               channel_address(conflict_bank / 4, 202));
+  drain();
+  set_busy_time(4, 4);
+  for (int c = 0; c < 4; c++) begin
+    if (!discard_channels[c]) begin
+      channel_error_event(c, kinds[c]);
+    end
+  end
+  drain();
+  discard_reads(discard_channels);
+  read_register(REG_CHANNEL_ERROR, error);
+  if ((error & caused) !== caused || (error & 32'h1010_1010) !== discards) begin
+    fail($sformatf("CHANNEL_ERROR reads 0x%08h after error events that set 0x%08h and discards 0x%08h", error, caused,
+                   discards));
+  end
+  set_irq_enable(32'h6);
+  expect_irq_status("IRQ_STATUS with both kinds and a bank conflict", 32'h7);
+  write_register(REG_BANK_CONFLICT, 32'h1 << conflict_bank);
+  model.bank_conflict[conflict_bank] = 0;
+  expect_irq_status("IRQ_STATUS with both kinds", 32'h6);
+  clear_one_by_one(error, 0, "both kinds");
+
+  clear_registers();
+  set_irq_enable(0);
+endtask
+
+// ctl_irq seen after every ctl_clk edge while irq_watch_on is set
+bit irq_watch_on = 0;
+int irq_high_edges = 0;
+int irq_first_high = -1;
+int irq_falls = 0;
+
+task automatic watch_irq();
+  logic irq;
+  logic previous = 1'b0;
+  irq_high_edges = 0;
+  irq_first_high = -1;
+  irq_falls = 0;
+  while (irq_watch_on) begin
+    irq_after_edge(irq);
+    if (irq === 1'b1) begin
+      irq_high_edges++;
+      if (irq_first_high < 0) begin
+        irq_first_high = cycle;
+      end
+    end else if (previous === 1'b1) begin
+      irq_falls++;
+    end
+    previous = irq;
+  end
+endtask
+
+// core cycles from the write response of a clear to the first ctl_clk edge that leaves ctl_irq low
+task automatic irq_fall_after_clear(logic [11:0] address, logic [31:0] data, string what, output int distance);
+  axil_result_t result;
+  logic         irq;
+  int           fall = -1;
+
+  distance = -1;
+  irq_after_edge(irq);
+  if (irq !== 1'b1) begin
+    fail($sformatf("ctl_irq low before the clear of %s with IRQ_ENABLE 0x%0h", what, irq_enable_value));
+    return;
+  end
+  fork
+    axil_write_op(address, data, 4'hF, 0, 0, 0, result);
+    for (int i = 0; i < 16 && fall < 0; i++) begin
+      irq_after_edge(irq);
+      if (irq === 1'b0) begin
+        fall = cycle;
+      end
+    end
+  join
+  if (fall < 0) begin
+    fail($sformatf("ctl_irq still high 16 ctl_clk cycles after the clear of %s", what));
+  end else begin
+    distance = fall - result.response_cycle;
+  end
+endtask
+
+// DISCARD and DISCARD_COUNT of one channel cleared together, so that the register check finds them as the model does
+task automatic clear_discards(int c);
+  write_register(counter_address(c, COUNT_DISCARD), 0);
+  write_register(REG_CHANNEL_ERROR, 32'h1 << (8 * c + ERROR_DISCARD));
+  model.clear_counter(c, COUNT_DISCARD);
+  model.channel_error[c][ERROR_DISCARD] = 0;
+endtask
+
+// ctl_irq around a transmit reset in mid-traffic, first with IRQ_ENABLE bit 2 off as release 1.2's software sets
+// it, then with bit 2 alone
+task automatic test_discard_irq();
+  int          first = random_range(0, 3);
+  int          second = (first + random_range(1, 3)) % 4;
+  int          assert_cycle;
+  int          distance [3];
+  logic [31:0] value;
+  logic        irq;
+
+  set_irq_enable(32'h3);
+  traffic(1, 100);
+  wait_cycles(100);
+  irq_watch_on = 1;
+  fork
+    watch_irq();
+    begin
+      reset_pulse(0, 0, 0, 4'(1 << first), random_range(10, 20), 151 + 2 * random_range(0, 300));
+      wait_cycles(100);
+      drain();
+      irq_watch_on = 0;
+    end
+  join
+  if (irq_high_edges != 0) begin
+    fail($sformatf("ctl_irq high for %0d ctl_clk cycles around a transmit reset of channel %0d with IRQ_ENABLE 0x3",
+                   irq_high_edges, first));
+  end
+  read_register(counter_address(first, COUNT_DISCARD), value);
+  if (value == 0) begin
+    fail($sformatf("bench: the transmit reset of channel %0d discarded no return", first));
+  end
+  expect_register(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after discards alone");
+
+  // the new enable raises the interrupt at once, and the clear of DISCARD ends it
+  set_irq_enable(32'h7);
+  irq_after_edge(irq);
+  if (irq !== 1'b1) begin
+    fail($sformatf("ctl_irq low with channel %0d's DISCARD set and IRQ_ENABLE 0x7", first));
+  end
+  clear_discards(first);
+  irq_after_edge(irq);
+  if (irq !== 1'b0) begin
+    fail("ctl_irq high after DISCARD was cleared, with no other sticky bit set");
+  end
+
+  // bit 2 alone: low until the reset, then high until the clear
+  set_irq_enable(32'h4);
+  traffic(1, 100);
+  wait_cycles(100);
+  irq_watch_on = 1;
+  fork
+    watch_irq();
+    begin
+      after_core_edge(151 + 2 * random_range(0, 300));
+      assert_cycle = cycle;
+      assert_resets(0, 0, 0, 4'(1 << second));
+      #(random_range(10, 20) * period_ps);
+      release_resets(0, 0, 0, 4'(1 << second));
+      wait_cycles(100);
+      drain();
+      irq_watch_on = 0;
+    end
+  join
+  if (irq_first_high < 0) begin
+    fail($sformatf("ctl_irq stayed low around a transmit reset of channel %0d with IRQ_ENABLE 0x4", second));
+  end else if (irq_first_high <= assert_cycle) begin
+    fail($sformatf("ctl_irq rose %0d cycles before the transmit reset of channel %0d, with IRQ_ENABLE 0x4",
+                   assert_cycle - irq_first_high, second));
+  end
+  if (irq_falls != 0) begin
+    fail($sformatf("ctl_irq fell %0d times after the discards of channel %0d, before DISCARD was cleared", irq_falls,
+                   second));
+  end
+  expect_register(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after discards alone");
+
+  // a clear ends the interrupt as fast for DISCARD as for an error bit and a bank conflict
+  irq_fall_after_clear(REG_CHANNEL_ERROR, 32'h1 << (8 * second + ERROR_DISCARD), "DISCARD", distance[2]);
+  model.channel_error[second][ERROR_DISCARD] = 0;
+  clear_discards(second);
+  set_irq_enable(32'h2);
+  send_crc_error(first);
+  drain();
+  irq_fall_after_clear(REG_CHANNEL_ERROR, 32'h1 << (8 * first + ERROR_CRC), "CRC_ERROR", distance[1]);
+  model.channel_error[first][ERROR_CRC] = 0;
+  set_irq_enable(32'h1);
+  set_busy_time(15, 15);
+  send_request(first, 1'b1, fresh_tag(first), 4 * first + 3, channel_address(first, 300));
+  send_request(first, 1'b1, fresh_tag(first), 4 * first + 3, channel_address(first, 301));
+  send_request(first, 1'b1, fresh_tag(first), 4 * first + 2, channel_address(first, 302));
+  drain();
+  irq_fall_after_clear(REG_BANK_CONFLICT, 32'h1 << (4 * first + 3), "BANK_CONFLICT", distance[0]);
+  model.bank_conflict[4 * first + 3] = 0;
+  set_busy_time(4, 4);
+  $display("discard_irq: ctl_irq seen low %0d, %0d and %0d core cycles from the response of a clear of BANK_CONFLICT, an error bit and DISCARD",
+           distance[0], distance[1], distance[2]);
+  if (distance[1] != distance[0] || distance[2] != distance[0]) begin
+    fail($sformatf("ctl_irq seen low %0d, %0d and %0d core cycles from the responses of clears of BANK_CONFLICT, an error bit and DISCARD",
+                   distance[0], distance[1], distance[2]));
+  end
+  set_irq_enable(0);
+endtask
+
+// A clear of DISCARD on channels 0 and 1 swept across a discard on each. The discard comes a fixed number of cycles
+// after its read command, so the outcome must depend only on the distance from the command to the clear's response,
+// and the two channels' opposite slot parity gives every distance. DISCARD_COUNT, swept the same way, must change
+// outcome at the same distance, because a counter keeps an event that meets its clear.
+task automatic test_discard_clear();
+  axil_result_t result [2];
+  int           kept [int];
+  int           counted [int];
+  int           outcomes [int];
+  int           last_set [2];
+  int           first_clear [2];
+  int           issued [2];
+  int           distance;
+  int           seen;
+  logic [31:0]  value;
+  logic [31:0]  status;
+  logic         irq;
+  string        names [2] = '{"DISCARD", "DISCARD_COUNT"};
+
+  set_irq_enable(32'h4);
+  after_core_edge();
+  assert_resets(0, 0, 0, 4'h3);
+  model.tx_held[0] = 1;
+  model.tx_held[1] = 1;
+  wait_cycles(20);
+
+  for (int kind = 0; kind < 2; kind++) begin
+    for (int k = 2; k < 18; k++) begin
+      write_register(REG_CHANNEL_ERROR, 32'h0000_1010);
+      for (int c = 0; c < 2; c++) begin
+        write_register(counter_address(c, COUNT_DISCARD), 0);
+        model.clear_counter(c, COUNT_DISCARD);
+        model.channel_error[c][ERROR_DISCARD] = 0;
+        issued[c] = read_command_count[c];
+      end
+
+      // every trial starts in the same slot phase, so that the commands keep their place and the clear alone moves
+      do begin
+        @(posedge ctl_clk_out);
+      end while (model.slot_phase >= 0 && model.mod4(cycle - model.slot_phase) > 1);
+      fork
+        for (int c = 0; c < 2; c++) begin
+          send_request(c, 1'b0, fresh_tag(c), 4 * c, channel_address(c, 800 + 24 * kind + k));
+        end
+        begin
+          repeat (k) @(posedge ctl_clk_out);
+          if (kind == 0) begin
+            axil_write_op(REG_CHANNEL_ERROR, 32'h0000_1010, 4'hF, 0, 0, 0, result[0]);
+            result[1] = result[0];
+          end else begin
+            for (int c = 0; c < 2; c++) begin
+              axil_write_op(counter_address(c, COUNT_DISCARD), 0, 4'hF, 0, 0, 0, result[c]);
+            end
+          end
+        end
+      join
+      wait_cycles(60);
+
+      for (int c = 0; c < 2; c++) begin
+        if (read_command_count[c] != issued[c] + 1) begin
+          fail($sformatf("bench: channel %0d issued %0d reads in a trial of one", c, read_command_count[c] - issued[c]));
+          continue;
+        end
+        if (kind == 0) begin
+          read_register(REG_CHANNEL_ERROR, value);
+          seen = int'(value[8 * c + ERROR_DISCARD]);
+        end else begin
+          read_register(counter_address(c, COUNT_DISCARD), value);
+          seen = int'(value);
+        end
+        distance = result[c].response_cycle - read_command_cycle[c];
+        outcomes = kind == 0 ? kept : counted;
+        if (seen > 1) begin
+          fail($sformatf("%s of channel %0d reads %0d after one discard", names[kind], c, seen));
+        end else if (outcomes.exists(distance) && outcomes[distance] != seen) begin
+          fail($sformatf("a clear of %s %0d cycles after the read command left %0d, and before that %0d",
+                         names[kind], distance, seen, outcomes[distance]));
+        end
+        if (kind == 0) begin
+          kept[distance] = seen;
+        end else begin
+          counted[distance] = seen;
+        end
+      end
+
+      // IRQ_STATUS bit 2 and ctl_irq follow the bits left
+      if (kind == 0) begin
+        read_register(REG_CHANNEL_ERROR, value);
+        status = irq_status_of(0, value);
+        expect_register(REG_IRQ_STATUS, status, $sformatf("IRQ_STATUS after a DISCARD clear in trial %0d", k));
+        irq_after_edge(irq);
+        if (irq !== status[2]) begin
+          fail($sformatf("ctl_irq is %b with CHANNEL_ERROR 0x%08h and IRQ_ENABLE 0x4", irq, value));
+        end
+      end
+    end
+  end
+
+  // each sweep steps once from kept to cleared, with no distance left out, and both at the same distance
+  for (int kind = 0; kind < 2; kind++) begin
+    string trials = "";
+    outcomes = kind == 0 ? kept : counted;
+    last_set[kind] = -1000;
+    first_clear[kind] = 1000;
+    foreach (outcomes[d]) begin
+      trials = {trials, $sformatf(" %0d%s", d, outcomes[d] ? "+" : "-")};
+      if (outcomes[d] == 1 && d > last_set[kind]) begin
+        last_set[kind] = d;
+      end
+      if (outcomes[d] == 0 && d < first_clear[kind]) begin
+        first_clear[kind] = d;
+      end
+    end
+    $display("discard_clear: %s by distance from the read command to the clear's response:%s", names[kind], trials);
+    if (last_set[kind] == -1000 || first_clear[kind] == 1000) begin
+      fail($sformatf("bench: the sweep of %s clears did not cross the discard", names[kind]));
+    end else if (last_set[kind] > first_clear[kind]) begin
+      fail($sformatf("a clear of %s %0d cycles after the read command cleared its discard, and one %0d cycles after kept it",
+                     names[kind], first_clear[kind], last_set[kind]));
+    end else if (first_clear[kind] != last_set[kind] + 1) begin
+      fail($sformatf("bench: the sweep of %s clears left out distances %0d to %0d", names[kind], last_set[kind] + 1,
+                     first_clear[kind] - 1));
+    end
+  end
+  if (last_set[0] != last_set[1]) begin
+    fail($sformatf("a discard is kept by a DISCARD clear up to %0d cycles after its read command, and by a DISCARD_COUNT clear up to %0d",
+                   last_set[0], last_set[1]));
+  end
+
+  after_core_edge();
+  release_resets(0, 0, 0, 4'h3);
+  drain();
+  clear_registers();
+  set_irq_enable(0);
+endtask
