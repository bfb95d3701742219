// Control outputs after reset

`timescale 1ns/1ps

module four_state_reset_tb;

  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES       = 8;
  localparam int IDLE_CYCLES         = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [3:0]  entry_ready;
  logic [3:0]  notice_valid;
  logic        egress_valid;
  logic        egress_link_up;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        core_checking = 1'b0;
  logic        fabric_checking = 1'b0;
  int          core_released = -1;
  int          samples = 0;
  int          unknown = 0;
  int          wrong = 0;

  always #0.588 clk = ~clk;
  always #1.25 hclk = ~hclk;

  cordoba_mqa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .entry0_valid   (1'b0),
    .entry0_data    ('0),
    .entry0_ready   (entry_ready[0]),
    .entry1_valid   (1'b0),
    .entry1_data    ('0),
    .entry1_ready   (entry_ready[1]),
    .entry2_valid   (1'b0),
    .entry2_data    ('0),
    .entry2_ready   (entry_ready[2]),
    .entry3_valid   (1'b0),
    .entry3_data    ('0),
    .entry3_ready   (entry_ready[3]),
    .notice0_valid  (notice_valid[0]),
    .notice0_data   (),
    .notice1_valid  (notice_valid[1]),
    .notice1_data   (),
    .notice2_valid  (notice_valid[2]),
    .notice2_data   (),
    .notice3_valid  (notice_valid[3]),
    .notice3_data   (),
    .egress_valid   (egress_valid),
    .egress_data    (),
    .egress_link_up (egress_link_up),
    .credit_return  (1'b0),
    .replay_request (1'b0),
    .replay_start   ('0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      ('0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b010),
    .ahb_hburst     (3'b000),
    .ahb_hprot      (4'b0011),
    .ahb_hwdata     ('0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Count a sample and report the first faults
  task automatic expect_value(string name, logic value, logic expected, bit settled);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $display("unknown %s at %0t ps", name, $realtime);
    end else if (settled && value !== expected) begin
      wrong++;
      if (wrong <= 20)
        $display("wrong %s = %b at %0t ps, expected %b while idle", name, value, $realtime, expected);
    end
  endtask

  // Sample the core outputs between edges
  always @(negedge clk) begin
    if (core_checking) begin
      for (int k = 0; k < 4; k++) begin
        expect_value($sformatf("entry%0d_ready", k), entry_ready[k], 1'b1, core_released >= SETTLE_CYCLES);
        expect_value($sformatf("notice%0d_valid", k), notice_valid[k], 1'b0, 1'b1);
      end
      expect_value("egress_valid", egress_valid, 1'b0, 1'b1);
      expect_value("egress_link_up", egress_link_up, 1'b1, core_released >= SETTLE_CYCLES);
      core_released++;
    end
  end

  // Sample the fabric outputs between edges
  always @(negedge hclk) begin
    if (fabric_checking) begin
      expect_value("ahb_hreadyout", ahb_hreadyout, 1'b1, 1'b1);
      expect_value("ahb_hresp", ahb_hresp, 1'b0, 1'b1);
    end
  end

  initial begin
    $display("four-state reset: both resets low, core for %0d cycles and fabric for %0d", CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);

    // Release each reset after its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #0.1 hresetn = 1'b1;
      end
    join
    $display("four-state reset: both resets released at %0t ps", $realtime);

    // Run idle and watch the control outputs
    core_checking = 1'b1;
    fabric_checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    core_checking = 1'b0;
    fabric_checking = 1'b0;

    $display("four-state reset: %0d samples over %0d cycles, %0d unknown, %0d wrong", samples, IDLE_CYCLES, unknown, wrong);
    $display("four-state reset %s", (unknown == 0 && wrong == 0 && samples > 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
