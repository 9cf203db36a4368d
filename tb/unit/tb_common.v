// ============================================================================
// tb_common.v : unit testbench for the crossing library
// ============================================================================
`timescale 1ps/1ps
`default_nettype none

module tb_common;

   reg wr_clk = 1'b0;
   reg rd_clk = 1'b0;
   always #4069 wr_clk = ~wr_clk;
   always #5000 rd_clk = ~rd_clk;

   reg wr_rst = 1'b1;
   reg rd_rst = 1'b1;

   integer errors = 0;

   // FIFO under test
   reg         wr_en = 1'b0;
   wire [31:0] wr_data;
   wire        wr_full;
   wire [4:0]  wr_level;
   reg         rd_en = 1'b0;
   wire [31:0] rd_data;
   wire        rd_empty;
   wire [4:0]  rd_level;

   rfe_async_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) fifo (
      .wr_clk (wr_clk), .wr_rst (wr_rst), .wr_en (wr_en), .wr_data (wr_data),
      .wr_full (wr_full), .wr_level (wr_level),
      .rd_clk (rd_clk), .rd_rst (rd_rst), .rd_en (rd_en), .rd_data (rd_data),
      .rd_empty (rd_empty), .rd_level (rd_level)
   );

   // Write stimulus
   // Data is a running count restarted by every reset of the crossing, so
   // the reader checks order and detects a loss or a repeat.
   reg [31:0] next_write = 32'd0;
   reg [31:0] next_read  = 32'd0;
   integer    pushes     = 0;
   integer    pops       = 0;

   assign wr_data = next_write;

   always @(posedge wr_clk) begin
      if (fifo.wr_reset)
         next_write <= 32'd0;
      else if (wr_en && !wr_full) begin
         next_write <= next_write + 1;
         pushes     <= pushes + 1;
      end
      wr_en <= ($random & 3) != 0;
   end

   always @(posedge rd_clk) begin
      if (rd_en && !rd_empty) begin
         if (rd_data !== next_read) begin
            errors = errors + 1;
            $display("%t FIFO order error: got %0d expected %0d", $time, rd_data, next_read);
         end
         next_read <= next_read + 1;
         pops      <= pops + 1;
      end
      if (fifo.rd_reset)
         next_read <= 32'd0;
      rd_en <= ($random & 1);
   end

   // Level bounds
   always @(posedge wr_clk)
      if (wr_level > 16) begin
         errors = errors + 1;
         $display("%t FIFO write level %0d out of range", $time, wr_level);
      end

   // Flags against levels and resets
   always @(posedge wr_clk)
      if (fifo.wr_reset ? !wr_full : (wr_full != (wr_level == 16))) begin
         errors = errors + 1;
         $display("%t FIFO full flag %0d with level %0d, reset %0d", $time, wr_full, wr_level,
                  fifo.wr_reset);
      end

   always @(posedge rd_clk)
      if (fifo.rd_reset ? !rd_empty : (rd_empty != (rd_level == 0))) begin
         errors = errors + 1;
         $display("%t FIFO empty flag %0d with level %0d, reset %0d", $time, rd_empty, rd_level,
                  fifo.rd_reset);
      end

   // Handshake under test
   reg  [15:0] src_data = 16'd0;
   reg         src_send = 1'b0;
   wire        src_busy;
   wire [15:0] dst_data;
   wire        dst_valid;
   integer     transfers = 0;

   rfe_handshake #(.WIDTH(16)) handshake (
      .src_clk (rd_clk), .src_rst (rd_rst), .src_data (src_data),
      .src_send (src_send), .src_busy (src_busy),
      .dst_clk (wr_clk), .dst_rst (wr_rst), .dst_data (dst_data),
      .dst_valid (dst_valid)
   );

   reg send_enable = 1'b1;

   always @(posedge rd_clk) begin
      src_send <= send_enable & ($random & 1);
      src_data <= src_data + 1;
   end

   // Every transfer carries the value that was presented with its send.
   reg [15:0] last_sent = 16'd0;
   always @(posedge rd_clk)
      if (src_send && !src_busy)
         last_sent <= src_data;

   always @(posedge wr_clk)
      if (dst_valid) begin
         transfers = transfers + 1;
         if (dst_data !== last_sent) begin
            errors = errors + 1;
            $display("%t handshake error: got %0d expected %0d", $time, dst_data, last_sent);
         end
      end

   // src_busy may fall a cycle late, but never be low in a cycle of the
   // source reset or of an open transfer, also when the other end asserts the
   // reset between source edges.
   integer reset_checks = 0;

   always @(posedge rd_clk or negedge rd_clk or posedge wr_clk) begin
      #1;
      reset_checks = reset_checks + 1;
      if (!src_busy && (handshake.src_reset || (handshake.request ^ handshake.acknowledge_sync))) begin
         errors = errors + 1;
         $display("%t handshake busy error: busy %b, source reset %b, request %b, acknowledge %b", $time,
                  src_busy, handshake.src_reset, handshake.request, handshake.acknowledge_sync);
      end
   end

   initial begin
      #100000;
      @(posedge wr_clk) wr_rst <= 1'b0;
      @(posedge rd_clk) rd_rst <= 1'b0;
      #2000000;

      // write side reset alone, mid traffic
      @(posedge wr_clk) wr_rst <= 1'b1;
      @(posedge wr_clk) wr_rst <= 1'b0;
      #2000000;

      // read side reset alone, mid traffic
      @(posedge rd_clk) rd_rst <= 1'b1;
      @(posedge rd_clk) rd_rst <= 1'b0;
      #2000000;

      // write side reset with the source idle, so that only the reset can
      // raise src_busy
      send_enable = 1'b0;
      #200000;
      @(posedge wr_clk) wr_rst <= 1'b1;
      @(posedge wr_clk) wr_rst <= 1'b0;
      #200000;
      send_enable = 1'b1;
      #1000000;

      if (pops < 200 || transfers < 50) begin
         errors = errors + 1;
         $display("too little traffic: %0d pops, %0d transfers", pops, transfers);
      end
      $display("tb_common: %0d pushes, %0d pops, %0d transfers, %0d reset checks, %0d errors", pushes, pops,
               transfers, reset_checks, errors);
      if (errors == 0) $display("PASS"); else $display("FAIL");
      $finish;
   end

endmodule

`default_nettype wire
