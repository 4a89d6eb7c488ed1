// Entry clock gates against their specification, around the testbench. Each gate's enable
// register must read, in every cycle after the first reset, what the specification gives from
// the cycle before: open in and after reset, while a configuration copy is pending and while a
// tile is admitted, and otherwise only where its registers can load.
module gate_check;
  import blm_pkg::*;

  blm_tb bench ();

  localparam int LANDING_BEATS = 4;
  localparam int STORE_DEPTH = OUTPUT_FIFO_DEPTH - 1;

  // cycle before: forced opening and the inputs that look a cycle ahead
  logic forced;
  logic [LEVELS-1:0] beat_ahead;
  logic store_ahead;
  logic head_loaded;
  logic [LEVELS-1:0][LANDING_BEATS-1:0] landing_open;
  logic [LEVELS-1:0][1:0] landing_write;
  logic [STORE_DEPTH-1:0] store_open;
  logic config_open;
  logic high_open;
  logic status_open;
  logic [1:0] skid_open;
  logic start_open;
  logic [TILE_FIFO_DEPTH-1:0] tile_open;
  logic started;
  int checked;
  int missed;

  initial begin
    started = 1'b0;
    checked = 0;
    missed = 0;
  end

  always @(posedge bench.dut.clk_core) begin
    forced <= bench.dut.rst_core || bench.dut.copy_pending || bench.dut.admitting;
    for (int level = 0; level < LEVELS; level++) begin
      beat_ahead[level] <= (bench.dut.axi_rvalid && bench.dut.axi_rready && bench.dut.axi_rid == 4'(level))
                           || bench.dut.list_beat_valid[level];
    end
    store_ahead <= bench.dut.u_assembly.in_valid;
    if (bench.dut.rst_core) started <= 1'b1;
  end

  // tri_valid as loaded at each edge; the register clears as soon as the core reset asserts,
  // which an enable set in the cycle before cannot see
  always @(posedge bench.dut.u_assembly.clk) begin
    if (bench.dut.u_assembly.rst) begin
      head_loaded <= 1'b0;
    end else if (bench.dut.u_assembly.head_free) begin
      head_loaded <= bench.dut.u_assembly.stored != '0 || bench.dut.u_assembly.bus_valid;
    end
  end

  // enable registers as they were loaded at that edge
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign landing_write[level] = bench.dut.g_level[level].u_decoder.landing_write;
    for (genvar beat = 0; beat < LANDING_BEATS; beat++) begin : g_beat
      assign landing_open[level][beat] = bench.dut.g_level[level].u_decoder.g_landing[beat].u_gate.enabled;
    end
  end
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    assign store_open[entry] = bench.dut.u_assembly.g_store[entry].u_gate.enabled;
  end
  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    assign skid_open[entry] = bench.dut.u_intake.g_skid[entry].u_gate.enabled;
  end
  for (genvar entry = 0; entry < TILE_FIFO_DEPTH; entry++) begin : g_tile
    assign tile_open[entry] = bench.dut.u_intake.g_tile[entry].u_gate.enabled;
  end
  assign config_open = bench.dut.u_control.u_config_gate.enabled;
  assign high_open = bench.dut.u_control.u_high_gate.enabled;
  assign status_open = bench.dut.u_control.u_status_gate.enabled;
  assign start_open = bench.dut.u_intake.u_start_gate.enabled;

  task automatic compare(string name, logic actual, logic expected);
    checked++;
    if ($isunknown(expected) || actual !== expected) begin
      missed++;
      if (missed <= 10) begin
        $display("GATE FAIL %0.3f ns: %s is %b, expected %b", $realtime, name, actual, expected);
      end
    end
  endtask

  always @(negedge bench.dut.clk_core) begin
    if (started && !$isunknown(forced)) begin
      for (int level = 0; level < LEVELS; level++) begin
        for (int beat = 0; beat < LANDING_BEATS; beat++) begin
          compare($sformatf("landing gate %0d of level %0d", beat, level), landing_open[level][beat],
                  forced || (beat_ahead[level]
                             && landing_write[level] == 2'(beat)));
        end
      end
      for (int entry = 0; entry < STORE_DEPTH; entry++) begin
        compare($sformatf("store gate %0d", entry), store_open[entry],
                forced || (store_ahead && (head_loaded || bench.dut.u_assembly.stored != '0)
                           && bench.dut.u_assembly.write_pointer == 2'(entry)));
      end
      compare("configuration gate", config_open, forced);
      compare("counter gate", high_open, forced || bench.dut.u_control.carry != '0);
      compare("status gate", status_open, forced || !bench.dut.u_control.status_req);
      for (int entry = 0; entry < 2; entry++) begin
        compare($sformatf("skid gate %0d", entry), skid_open[entry],
                forced || (bench.dut.u_intake.skid_count != 2'd2 && bench.dut.u_intake.skid_write == 1'(entry)));
      end
      compare("start gate", start_open, forced || bench.dut.u_intake.skid_count != 2'd0);
      for (int entry = 0; entry < TILE_FIFO_DEPTH; entry++) begin
        compare($sformatf("tile gate %0d", entry), tile_open[entry],
                forced || (bench.dut.u_intake.skid_count != 2'd0 && bench.dut.u_intake.tile_write == 3'(entry)));
      end
    end
  end

  final begin
    if (checked == 0) begin
      $display("GATE FAIL: no cycle was checked");
    end else if (missed != 0) begin
      $display("GATE FAIL: %0d of %0d gate cycles differ from the specification", missed, checked);
    end else begin
      $display("GATE PASS: %0d gate cycles", checked);
    end
  end

endmodule
