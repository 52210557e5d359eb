--- a/tb/trr_tb.sv
+++ b/tb/trr_tb.sv
@@ -2743,6 +2743,490 @@
     random_batch(base, 12, 6, 4, 0);
     drain("after resets");
     check_counters(1);
+
+    $display("[%s] rst_n swept over configuration copies and status accesses", test_name);
+    copy_reset_sweeps(base);
+    random_batch(active_base, 8, 6, 4, 0);
+    drain("after the sweeps");
+    check_counters(1);
+  endtask
+
+  // Configuration copy after rst_n alone
+  // The first copy to land after rst_n must hold the APB registers as they stand at R2, where the clk side leaves
+  // reset. With enable 0 there, job_ready must stay 0 on every edge of the window, and with enable 1 it must rise
+  // within it. The window is 12 pclk cycles from the rise, the bound of the copy after presetn.
+  bit        written_enable = 0;
+  bit [39:0] written_base = '0;
+
+  always @(posedge pclk) begin
+    if (!presetn) begin
+      written_enable = 0;
+      written_base = '0;
+    end else if (armed && apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr) begin
+      case (apb_paddr[11:2])
+        CTRL[11:2]:    written_enable = apb_pwdata[0];
+        BASE_LO[11:2]: written_base[31:5] = apb_pwdata[31:5];
+        BASE_HI[11:2]: written_base[39:32] = apb_pwdata[7:0];
+        default: ;
+      endcase
+    end
+  end
+
+  bit        copy_watch = 0;
+  int        copy_window = 96;
+  int        copy_edge = 0;
+  bit        copy_enable = 0;
+  bit [39:0] copy_base = '0;
+  bit        copy_landed = 0;
+  int        copy_landed_edge = 0;
+  realtime   copy_landed_at = 0.0;
+  int        copy_high_edges = 0;
+  int        copy_first_high = 0;
+  realtime   copy_worst = 0.0;
+  int        copy_worst_edge = 0;
+  int        copy_trials = 0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      copy_edge = -1;
+    end else begin
+      copy_edge++;
+      if (copy_edge == 2) begin
+        copy_enable = written_enable;
+        copy_base = written_base;
+      end
+      if (copy_watch && copy_edge >= 2 && copy_edge <= copy_window && job_ready === 1'b1) begin
+        if (!copy_enable) begin
+          if (copy_high_edges == 0) begin
+            copy_first_high = copy_edge;
+          end
+          copy_high_edges++;
+        end else if (!copy_landed) begin
+          copy_landed = 1;
+          copy_landed_edge = copy_edge;
+          copy_landed_at = $realtime;
+        end
+      end
+    end
+  end
+
+  // Header line of the first job after rst_n
+  bit        fill_watch = 0;
+  bit        fill_seen = 0;
+  bit [39:0] fill_line = '0;
+
+  always @(posedge clk) begin
+    if (fill_watch && rst_n && !fill_seen && m_axi_arvalid && m_axi_arready && m_axi_arid[7:5] == 3'd4) begin
+      fill_seen = 1;
+      fill_line = m_axi_araddr;
+    end
+  end
+
+  function automatic bit [39:0] header_line(bit [39:0] base, bit [15:0] tile);
+    return {header_address(base, tile)[39:6], 6'd0};
+  endfunction
+
+  function automatic command_t apb_command(bit write, bit [11:0] address, bit [31:0] data);
+    command_t command;
+    command.write = write;
+    command.address = address;
+    command.data = data;
+    return command;
+  endfunction
+
+  // Failures of a sweep
+  // Only the first failing trial of a sweep is reported in full and the others are counted, so that the error limit
+  // leaves room for every sweep.
+  string   sweep_name = "";
+  int      sweep_trials = 0;
+  int      sweep_bad = 0;
+  bit      trial_bad = 0;
+  real     bad_nearest = 0.0;
+  real     bad_farthest = 0.0;
+
+  function automatic void start_sweep(string name);
+    sweep_name = name;
+    sweep_trials = 0;
+    sweep_bad = 0;
+    trial_bad = 0;
+  endfunction
+
+  function automatic void trial_fail(string text);
+    if (sweep_bad == 0) begin
+      fail(text);
+    end
+    trial_bad = 1;
+  endfunction
+
+  function automatic void end_trial(real offset);
+    sweep_trials++;
+    if (trial_bad) begin
+      if (sweep_bad == 0 || offset < bad_nearest) bad_nearest = offset;
+      if (sweep_bad == 0 || offset > bad_farthest) bad_farthest = offset;
+      sweep_bad++;
+      trial_bad = 0;
+    end
+  endfunction
+
+  function automatic void end_sweep(string reference);
+    if (sweep_bad > 1) begin
+      fail($sformatf("%s: %0d of %0d trials failed, with rst_n falling %0.2f to %0.2f ns from %s", sweep_name,
+                     sweep_bad, sweep_trials, bad_nearest, bad_farthest, reference));
+    end
+  endfunction
+
+  // Post accesses and drop rst_n at an offset from the last one
+  // With the driver's idle gap at 0, the last of N accesses is set up on the 2N-th pclk edge after the post, and a
+  // configuration write completes one edge later. The offset counts from that setup edge when from_setup is set,
+  // else from the completion, and may be negative. The accesses in during are posted as rst_n falls, and a
+  // first-of-pass job for job_tile (unless negative) waits from the rise.
+  task automatic reset_around(input command_t commands [$], input real offset, input int cycles, input bit from_setup,
+                              input command_t during [$], input int job_tile, output result_t outcomes [$],
+                              output realtime reference);
+    int        tickets [$];
+    int        late_tickets [$];
+    int        late;
+    int        setups;
+    realtime   start;
+    realtime   setup_at;
+    realtime   fall_at;
+    realtime   rise_at;
+    result_t   outcome;
+    outcomes.delete();
+    wait_pclk(1);
+    @(posedge pclk);
+    #1.0;
+    start = $realtime;
+
+    // Post later when rst_n falls first
+    late = 0;
+    forever begin
+      setup_at = start - 1.0 + pclk_period * real'(late + 2 * commands.size());
+      reference = setup_at + (from_setup ? 0.0 : pclk_period);
+      fall_at = reference + offset;
+      if (fall_at >= start) begin
+        break;
+      end
+      late++;
+    end
+
+    setups = access_setups;
+    fork
+      begin
+        #(fall_at - start);
+        @(posedge clk);
+        #(0.5 * clk_period);
+        copy_landed = 0;
+        copy_high_edges = 0;
+        fill_seen = 0;
+        fill_watch = job_tile >= 0;
+        copy_watch = 1;
+        fork
+          hold_rst_n(cycles);
+          begin
+            #0.1;
+            foreach (during[i]) begin
+              late_tickets.push_back(u_apb.post(during[i].write, during[i].address, during[i].data));
+            end
+          end
+        join
+        rise_at = $realtime;
+        if (job_tile >= 0) begin
+          submit(16'(job_tile), 1);
+        end
+      end
+      begin
+        if (late > 0) begin
+          wait_pclk(late);
+          #1.0;
+        end
+        foreach (commands[i]) begin
+          tickets.push_back(u_apb.post(commands[i].write, commands[i].address, commands[i].data));
+        end
+        wait (access_setups >= setups + commands.size());
+        if (access_setup_at < setup_at - 0.01 || access_setup_at > setup_at + 0.01) begin
+          fail($sformatf("bench: access set up at %0.2f ns, planned %0.2f ns", access_setup_at, setup_at));
+        end
+        foreach (tickets[i]) begin
+          u_apb.collect(tickets[i], outcome);
+          outcomes.push_back(outcome);
+        end
+      end
+    join
+
+    foreach (late_tickets[i]) begin
+      u_apb.collect(late_tickets[i], outcome);
+      outcomes.push_back(outcome);
+      if (access_done_at > rise_at) begin
+        fail("bench: the access posted as rst_n fell completed after its rise");
+      end
+    end
+  endtask
+
+  // Judge job_ready over the window
+  task automatic copy_settle(string what);
+    wait (rst_n === 1'b1 && copy_edge >= 2);
+    wait (copy_edge >= copy_window || copy_landed);
+    copy_watch = 0;
+    if (copy_high_edges != 0) begin
+      trial_fail($sformatf("%s: job_ready 1 on %0d edges from R%0d with CTRL.enable 0", what, copy_high_edges,
+                           copy_first_high));
+    end
+    if (copy_enable && !copy_landed) begin
+      trial_fail($sformatf("%s: job_ready still 0 at R%0d, 12 pclk cycles after rst_n rose", what, copy_window));
+    end
+    if (copy_landed) begin
+      copy_trials++;
+      if (copy_landed_at - rst_rise_at > copy_worst) begin
+        copy_worst = copy_landed_at - rst_rise_at;
+        copy_worst_edge = copy_landed_edge;
+      end
+    end
+  endtask
+
+  // Wait for the jobs on offer
+  task automatic settle_jobs(string what);
+    int n;
+    n = 0;
+    while (job_fifo.size() != 0 || job_valid || !scoreboard_idle()) begin
+      @(posedge clk);
+      n++;
+      if (n > 3000) begin
+        fail($sformatf("%s: %0d jobs queued and %0d tiles open after 3000 cycles", what, job_fifo.size(),
+                       pending.size()));
+        finish_run();
+      end
+    end
+  endtask
+
+  // Configuration writes around rst_n
+  localparam bit [15:0] COPY_TILE = 16'd16384;
+
+  task automatic copy_trial(command_t commands [$], real offset, int cycles, command_t during [$], bit with_job);
+    result_t outcomes [$];
+    realtime reference;
+    string   trial;
+    reset_around(commands, offset, cycles, 0, during, with_job ? int'(COPY_TILE) : -1, outcomes, reference);
+    trial = $sformatf("%s, rst_n of %0d cycles falling at %0.2f ns from the completion", sweep_name, cycles,
+                      rst_fall_at - reference);
+    foreach (outcomes[i]) begin
+      if (outcomes[i].lost || outcomes[i].error || outcomes[i].waits != 0) begin
+        trial_fail($sformatf("%s: write %0d lost %0d, pslverr %0d, %0d wait states", trial, i, outcomes[i].lost,
+                             outcomes[i].error, outcomes[i].waits));
+      end
+    end
+    copy_settle(trial);
+    if (with_job) begin
+      settle_jobs(trial);
+      fill_watch = 0;
+      if (!fill_seen) begin
+        trial_fail($sformatf("%s: no header line read", trial));
+      end else if (fill_line != header_line(copy_base, COPY_TILE)) begin
+        trial_fail($sformatf("%s: header line read from %h, expected %h", trial, fill_line,
+                             header_line(copy_base, COPY_TILE)));
+      end
+    end
+    end_trial(rst_fall_at - reference);
+    if (!written_enable) begin
+      apb_write(CTRL, 32'h1);
+      wait_job_ready(200);
+    end
+  endtask
+
+  // Status accesses cut by rst_n
+  int      cut_waits [2] = '{0, 0};
+  realtime cut_done [2] = '{-1000.0, -1000.0};
+  int      cut_clean [2] = '{0, 0};
+  int      cut_previous = 0;
+
+  // Read until the pclk side sees clk running
+  task automatic read_after_cut(string what, bit [11:0] address, bit [31:0] value);
+    result_t outcome;
+    for (int attempt = 0; attempt < 8; attempt++) begin
+      u_apb.access(0, address, 32'd0, outcome);
+      if (outcome.lost) begin
+        trial_fail($sformatf("%s: next read of %h lost", what, address));
+        return;
+      end
+      if (!outcome.error) begin
+        if (outcome.data != value) begin
+          trial_fail($sformatf("%s: next read of %h returned %h, expected %h", what, address, outcome.data, value));
+        end
+        return;
+      end
+      if (outcome.waits != 0 || outcome.data != 0) begin
+        trial_fail($sformatf("%s: next read of %h with pslverr took %0d wait states and returned %h", what, address,
+                             outcome.waits, outcome.data));
+      end
+    end
+    trial_fail($sformatf("%s: eight reads of %h after the reset ended with pslverr", what, address));
+  endtask
+
+  task automatic status_trial(bit clear, bit [39:0] base, int tiles, real offset);
+    command_t  commands [$];
+    command_t  none [$];
+    result_t   outcomes [$];
+    realtime   reference;
+    bit [31:0] previous;
+    bit [15:0] tile;
+    string     trial;
+
+    // Give TILES_DONE a value for the reset to clear
+    for (int i = 0; i < tiles; i++) begin
+      tile = fresh_tile();
+      make_tile(base, tile, 0, 0, 1, 1, 1, 1, 0, 0, 0, 0);
+      submit(tile, 0);
+    end
+    settle_jobs("tiles before the cut");
+    previous = 32'(tiles_done);
+
+    if (clear) begin
+      commands.push_back(apb_command(1, ERROR_CLEAR, {30'(urandom()), 2'b11}));
+    end else begin
+      commands.push_back(apb_command(0, TILES_DONE, 32'd0));
+    end
+    reset_around(commands, offset, 2, 1, none, -1, outcomes, reference);
+    trial = $sformatf("%s, rst_n falling at %0.2f ns from the setup edge", sweep_name, rst_fall_at - reference);
+    if (outcomes[0].lost) begin
+      trial_fail($sformatf("%s: lost", trial));
+    end else begin
+      if (outcomes[0].waits > 8) begin
+        trial_fail($sformatf("%s: %0d wait states, more than 8", trial, outcomes[0].waits));
+      end
+      if (access_done_at - rst_rise_at > 8.0 * pclk_period) begin
+        trial_fail($sformatf("%s: completed %0.2f ns after rst_n rose, more than 8 pclk cycles", trial,
+                             access_done_at - rst_rise_at));
+      end
+      if (!clear && !outcomes[0].error && outcomes[0].data != previous && outcomes[0].data != 0) begin
+        trial_fail($sformatf("%s: read %h, neither %h from before the reset nor 0 after it", trial, outcomes[0].data,
+                             previous));
+      end
+      if (outcomes[0].waits > cut_waits[clear]) begin
+        cut_waits[clear] = outcomes[0].waits;
+      end
+      if (access_done_at - rst_rise_at > cut_done[clear]) begin
+        cut_done[clear] = access_done_at - rst_rise_at;
+      end
+      if (!outcomes[0].error) begin
+        cut_clean[clear]++;
+        if (!clear && outcomes[0].data == previous) begin
+          cut_previous++;
+        end
+      end
+    end
+
+    wait (rst_n === 1'b1);
+    if (clear) begin
+      read_after_cut(trial, ERROR_COUNT, 32'd0);
+      read_after_cut(trial, ERROR_ADDR_HI, 32'd0);
+    end else begin
+      read_after_cut(trial, TILES_DONE, 32'd0);
+    end
+    copy_settle(trial);
+    end_trial(rst_fall_at - reference);
+  endtask
+
+  // rst_n over configuration copies and status accesses
+  task automatic copy_reset_sweeps(bit [39:0] base);
+    bit [39:0] bases [2];
+    bit [39:0] lists [4];
+    command_t  commands [$];
+    command_t  during [$];
+    command_t  none [$];
+    int        count;
+    int        next;
+    bit [3:0]  wait_value;
+
+    copy_window = int'($ceil(12.0 * pclk_period / clk_period));
+    copy_worst = 0.0;
+    copy_trials = 0;
+    u_apb.idle_gap_max = 0;
+
+    // Cut status accesses at every clk cycle from the setup edge to past an uncut completion
+    count = int'($floor(4.0 * pclk_period / clk_period)) + 2;
+    for (int clear = 0; clear < 2; clear++) begin
+      start_sweep(clear ? "ERROR_CLEAR write cut by rst_n" : "TILES_DONE read cut by rst_n");
+      for (int k = 0; k < count; k++) begin
+        status_trial(clear, base, clear ? 0 : 1 + k % 3, clk_period * real'(k - 1));
+      end
+      end_sweep("the setup edge");
+      $display("[%s] %s: %0d trials, at most %0d wait states, done at most %0.2f pclk cycles after the rise, %0d with pslverr 0%s",
+               test_name, sweep_name, count, cut_waits[clear], cut_done[clear] / pclk_period, cut_clean[clear],
+               clear ? "" : $sformatf(", %0d of them with the value from before", cut_previous));
+    end
+
+    // Disable while an enabling copy is in flight, then a 2-cycle rst_n up to 40 ns later
+    start_sweep("disable during a copy");
+    count = int'($floor(40.0 / clk_period)) + 1;
+    wait_value = 4'd6;
+    for (int k = 0; k < count; k++) begin
+      wait_value = wait_value ^ 4'd1;
+      commands = '{apb_command(1, RET_WAIT, {28'd0, wait_value}), apb_command(1, CTRL, 32'd0)};
+      copy_trial(commands, clk_period * real'(k), 2, none, 0);
+    end
+    end_sweep("the completion");
+    $display("[%s] %s: %0d trials, rst_n of 2 cycles", test_name, sweep_name, count);
+
+    // Disable inside a 40-cycle rst_n that falls up to 20 ns after a RET_WAIT write
+    start_sweep("disable in rst_n after RET_WAIT");
+    count = int'($floor(20.0 / clk_period)) + 1;
+    during = '{apb_command(1, CTRL, 32'd0)};
+    for (int k = 0; k < count; k++) begin
+      wait_value = wait_value ^ 4'd1;
+      commands = '{apb_command(1, RET_WAIT, {28'd0, wait_value})};
+      copy_trial(commands, clk_period * real'(k), 40, during, 0);
+    end
+    end_sweep("the completion");
+    $display("[%s] %s: %0d trials, rst_n of 40 cycles", test_name, sweep_name, count);
+
+    // Place one empty tile under two region bases and their mixed halves
+    bases = '{40'h98_7328_3060, 40'h00_2A51_8C40};
+    lists[0] = empty_list();
+    for (int g = 1; g < 4; g++) begin
+      lists[g] = lists[0];
+    end
+    for (int low = 0; low < 2; low++) begin
+      for (int high = 0; high < 2; high++) begin
+        write_header({bases[high][39:32], bases[low][31:0]}, COPY_TILE, lists);
+      end
+    end
+    configure(bases[0], 4'd6, 1);
+
+    // Write a disable or the other base inside an 80-cycle rst_n, at every third cycle of it
+    start_sweep("disable or region base in rst_n");
+    next = 1;
+    count = 0;
+    for (int k = 0; k < 77; k += 3) begin
+      if (count % 2 == 0) begin
+        commands = '{apb_command(1, CTRL, 32'd0)};
+        copy_trial(commands, -clk_period * real'(k + 2), 80, none, 0);
+      end else begin
+        active_base = bases[next];
+        commands = '{apb_command(1, BASE_LO, bases[next][31:0]), apb_command(1, BASE_HI, {24'd0, bases[next][39:32]})};
+        copy_trial(commands, -clk_period * real'(k + 2), 80, none, 1);
+        next = 1 - next;
+      end
+      count++;
+    end
+    end_sweep("the completion");
+    $display("[%s] %s: %0d trials, rst_n of 80 cycles", test_name, sweep_name, count);
+
+    // Write the other base in halves, then a 2-cycle rst_n over a whole copy
+    start_sweep("region base in halves");
+    count = int'($floor(6.0 * pclk_period / clk_period)) + 1;
+    for (int k = 0; k < count; k++) begin
+      active_base = bases[next];
+      commands = '{apb_command(1, BASE_LO, bases[next][31:0]), apb_command(1, BASE_HI, {24'd0, bases[next][39:32]})};
+      copy_trial(commands, clk_period * real'(k), 2, none, 1);
+      next = 1 - next;
+    end
+    end_sweep("the completion");
+    $display("[%s] %s: %0d trials, rst_n of 2 cycles", test_name, sweep_name, count);
+
+    $display("[%s] copy after rst_n: job_ready rose at most %0.2f pclk cycles after rst_n rose (R2 + %0d clk edges), over %0d trials",
+             test_name, copy_worst / pclk_period, copy_worst_edge - 2, copy_trials);
+    active_base = bases[1 - next];
+    u_apb.idle_gap_max = 2;
   endtask
 
   task automatic test_reset_apb();
@@ -3358,9 +3842,16 @@
   end
 
   // Watchdog
+  // reset_clk sweeps rst_n over configuration copies and status accesses, and gets longer
+  real watchdog_ns = 40000.0;
+
   initial begin
-    #40000.0;
-    fail("watchdog: the run did not finish within 40 us");
+    #1.0;
+    if (test_name == "reset_clk") begin
+      watchdog_ns = 120000.0;
+    end
+    #(watchdog_ns - 1.0);
+    fail($sformatf("watchdog: the run did not finish within %0.0f us", watchdog_ns / 1000.0));
     finish_run();
   end
 
