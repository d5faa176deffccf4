// ============================================================================
// xprop_tb.sv  Unknown values on the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam int IDLE_CYCLES = 200;
  localparam int CELLS       = 10;
  localparam int TAIL_CYCLES = 50;
  localparam int TIMEOUT     = 1000;

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------
  logic         clk  = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         in_valid;
  logic [127:0] in_data;
  logic         out_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [7:0]   apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;

  wire          in_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire  [3:0]   out_flag;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [7:0]   scan_out;

  always #5    clk  = ~clk;
  always #12.5 pclk = ~pclk;

  minnow_im dut (.*);

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------
  // Each domain is checked from the cycle in which its reset synchroniser has
  // released, at the falling edge. Icarus 13 finds every concatenation unknown
  // in $isunknown, so each signal is tested on its own.
  bit      clk_released   = 1'b0;
  bit      pclk_released  = 1'b0;
  bit      reading        = 1'b0;
  int      clk_cycles     = 0;
  int      pclk_cycles    = 0;
  int      clk_control_x  = 0;
  int      pclk_control_x = 0;
  int      reads          = 0;
  int      read_x         = 0;
  int      out_data_x     = 0;
  int      out_flag_x     = 0;
  int      prdata_idle    = 0;
  int      prdata_x       = 0;
  int      failures       = 0;
  realtime clk_last_x     = 0;
  realtime pclk_last_x    = 0;

  always @(negedge clk) begin
    if (clk_released) begin
      clk_cycles++;
      if ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(scan_out)) begin
        clk_control_x++;
        clk_last_x = $realtime;
        if (clk_control_x <= 5) begin
          $display("%t  in_ready %b  out_valid %b  scan_out %b", $time, in_ready, out_valid, scan_out);
        end
      end
      out_data_x += $isunknown(out_data);
      out_flag_x += $isunknown(out_flag);
    end
  end

  always @(negedge pclk) begin
    if (pclk_released) begin
      pclk_cycles++;
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        pclk_control_x++;
        pclk_last_x = $realtime;
        if (pclk_control_x <= 5) begin
          $display("%t  apb_pready %b  apb_pslverr %b", $time, apb_pready, apb_pslverr);
        end
      end
      if (!reading) begin
        prdata_idle++;
        prdata_x += $isunknown(apb_prdata);
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB read
  // --------------------------------------------------------------------------
  task automatic apb_read(input logic [7:0] address);
    int waited;
    waited = 0;
    @(posedge pclk);
    #1;
    apb_psel  = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    reading     = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < TIMEOUT);
    reads++;
    if (apb_pready !== 1'b1) begin
      failures++;
      $display("APB read of 0x%02h: apb_pready never 1", address);
    end else begin
      $display("APB read of 0x%02h  apb_prdata %h  apb_pslverr %b", address, apb_prdata, apb_pslverr);
      read_x += $isunknown(apb_prdata) || $isunknown(apb_pslverr);
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    reading     = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Input cells
  // --------------------------------------------------------------------------
  task automatic send_cells();
    int waited;
    for (int number = 0; number < CELLS; number++) begin
      #1;
      in_valid = 1'b1;
      in_data  = {$urandom, $urandom, $urandom, $urandom};
      waited   = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (in_ready !== 1'b1 && waited < TIMEOUT);
      if (in_ready !== 1'b1) begin
        failures++;
        $display("cell %0d not taken in %0d cycles", number, TIMEOUT);
        break;
      end
    end
    #1;
    in_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The resets stay unknown for the first nanosecond, so that their assertion
  // is an edge for every asynchronous reset.
  initial begin
    $timeformat(-9, 1, " ns", 10);
    in_valid    = 1'b0;
    in_data     = '0;
    out_ready   = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;

    // Minimum reset lengths: 16 clk cycles and 4 pclk cycles
    fork
      begin
        #160;
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        clk_released = 1'b1;
      end
      begin
        #100;
        presetn = 1'b1;
        repeat (2) @(posedge pclk);
        pclk_released = 1'b1;
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk);

    fork
      send_cells();
      for (int address = 0; address <= 'h18; address += 4) begin
        apb_read(address);
      end
    join

    repeat (TAIL_CYCLES) @(posedge clk);

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    $display("clk outputs   %4d cycles  in_ready, out_valid, scan_out unknown in %0d, last at %t",
             clk_cycles, clk_control_x, clk_last_x);
    $display("pclk outputs  %4d cycles  apb_pready, apb_pslverr unknown in %0d, last at %t",
             pclk_cycles, pclk_control_x, pclk_last_x);
    $display("APB reads     %4d         apb_prdata, apb_pslverr unknown in %0d", reads, read_x);
    $display("data outputs  %4d cycles  out_data unknown in %0d, out_flag in %0d (reported only)",
             clk_cycles, out_data_x, out_flag_x);
    $display("              %4d cycles  apb_prdata unknown outside reads in %0d (reported only)",
             prdata_idle, prdata_x);

    failures += clk_control_x + pclk_control_x + read_x;
    if (failures > 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL  time-out");
    $fatal(1);
  end

endmodule
