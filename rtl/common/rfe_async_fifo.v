// ============================================================================
// rfe_async_fifo.v : dual-clock FIFO with Gray pointers
// ============================================================================
`default_nettype none

module rfe_async_fifo #(
   parameter WIDTH      = 32,
   parameter DEPTH_LOG2 = 4
) (
   input  wire                  wr_clk,
   input  wire                  wr_rst,
   input  wire                  wr_en,
   input  wire [WIDTH-1:0]      wr_data,
   output wire                  wr_full,
   output wire                  wr_full_running,
   output wire [DEPTH_LOG2:0]   wr_level,

   input  wire                  rd_clk,
   input  wire                  rd_rst,
   input  wire                  rd_en,
   output wire [WIDTH-1:0]      rd_data,
   output wire                  rd_empty,
   output wire [DEPTH_LOG2:0]   rd_level
);

   localparam DEPTH = 1 << DEPTH_LOG2;
   localparam PW    = DEPTH_LOG2 + 1;

   // Joint reset
   wire wr_reset;
   wire rd_reset;

   rfe_crossing_reset cross_reset (
      .clk_a       (wr_clk),
      .rst_a       (wr_rst),
      .clk_b       (rd_clk),
      .rst_b       (rd_rst),
      .rst_cross_a (wr_reset),
      .rst_cross_b (rd_reset)
   );

   // Storage and pointers
   reg  [WIDTH-1:0] memory [0:DEPTH-1];
   reg  [PW-1:0]    wr_binary;
   reg  [PW-1:0]    wr_gray;
   reg  [PW-1:0]    rd_binary;
   reg  [PW-1:0]    rd_gray;

   // Full and empty are registered, each decided a cycle ahead from the
   // synchronized pointer against the next own pointer. The level outputs use
   // a registered copy of the same synchronized pointer, so they agree with
   // the flags, and both see the far side one cycle later than the two flops.
   reg              full_flag;
   reg              empty_flag;
   reg  [PW-1:0]    rd_binary_seen;
   reg  [PW-1:0]    wr_binary_seen;

   // Write side
   wire [PW-1:0] rd_gray_sync;

   rfe_sync #(.WIDTH(PW), .STAGES(2)) sync_rd_gray (
      .clk (wr_clk),
      .d   (rd_gray),
      .q   (rd_gray_sync)
   );

   assign wr_level = wr_binary - rd_binary_seen;
   assign wr_full  = wr_reset | full_flag;

   wire          push           = wr_en & ~wr_full;

   // The flag and pointers take the push without its reset term, which the
   // reset branch ahead of them already covers, so their logic stays apart
   // from the write enable of every memory cell.
   wire          push_running   = wr_en & ~full_flag;
   wire [PW-1:0] wr_binary_next = wr_binary + 1'b1;
   wire [PW-1:0] wr_gray_step   = wr_binary_next ^ (wr_binary_next >> 1);

   // Full compare against the read pointer one lap behind
   wire [PW-1:0] rd_gray_lap   = {~rd_gray_sync[PW-1:PW-2], rd_gray_sync[PW-3:0]};
   wire          full_on_hold  = (wr_gray == rd_gray_lap);
   wire          full_on_push  = (wr_gray_step == rd_gray_lap);
   wire          full_on_reset = (rd_gray_lap == {PW{1'b0}});

   always @(posedge wr_clk) begin
      rd_binary_seen <= gray_to_binary(rd_gray_sync);
      full_flag      <= wr_reset ? full_on_reset : push_running ? full_on_push : full_on_hold;
   end

   // Full as the pointers give it, clear throughout the FIFO's reset. wr_full
   // also refuses writes in the reset, which asserts at once from either
   // domain, so a count of writes refused by a full FIFO reads this register
   // instead: the reset reaches the count only through a wr_clk register, and
   // a write refused by the reset is not counted as an overflow.
   reg full_running;

   always @(posedge wr_clk)
      full_running <= ~wr_reset & (push_running ? full_on_push : full_on_hold);

   assign wr_full_running = full_running;

   always @(posedge wr_clk)
      if (wr_reset) begin
         wr_binary <= {PW{1'b0}};
         wr_gray   <= {PW{1'b0}};
      end else if (push_running) begin
         wr_binary <= wr_binary_next;
         wr_gray   <= wr_gray_step;
      end

   always @(posedge wr_clk)
      if (push)
         memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;

   // Read side
   wire [PW-1:0] wr_gray_sync;

   rfe_sync #(.WIDTH(PW), .STAGES(2)) sync_wr_gray (
      .clk (rd_clk),
      .d   (wr_gray),
      .q   (wr_gray_sync)
   );

   assign rd_level = wr_binary_seen - rd_binary;
   assign rd_empty = rd_reset | empty_flag;

   wire          pop            = rd_en & ~rd_empty;
   wire          pop_running    = rd_en & ~empty_flag;
   wire [PW-1:0] rd_binary_next = rd_binary + 1'b1;
   wire [PW-1:0] rd_gray_step   = rd_binary_next ^ (rd_binary_next >> 1);
   wire [DEPTH_LOG2-1:0] rd_address = pop ? rd_binary_next[DEPTH_LOG2-1:0]
                                          : rd_binary[DEPTH_LOG2-1:0];

   // Empty compare
   wire empty_on_hold  = (rd_gray == wr_gray_sync);
   wire empty_on_pop   = (rd_gray_step == wr_gray_sync);
   wire empty_on_reset = (wr_gray_sync == {PW{1'b0}});

   always @(posedge rd_clk) begin
      wr_binary_seen <= gray_to_binary(wr_gray_sync);
      empty_flag     <= rd_reset ? empty_on_reset : pop_running ? empty_on_pop : empty_on_hold;
   end

   always @(posedge rd_clk)
      if (rd_reset) begin
         rd_binary <= {PW{1'b0}};
         rd_gray   <= {PW{1'b0}};
      end else if (pop_running) begin
         rd_binary <= rd_binary_next;
         rd_gray   <= rd_gray_step;
      end

   // Head register
   // The read is registered so that large FIFOs map to block RAM. The head is
   // re-read every cycle, and an entry becomes visible only after its pointer
   // has crossed two flops and the empty flag, so the head is never read
   // while it is written.
   reg [WIDTH-1:0] head;

   always @(posedge rd_clk)
      head <= memory[rd_address];

   assign rd_data = head;

   function [PW-1:0] gray_to_binary;
      input [PW-1:0] gray;
      integer        bit_index;
      begin
         gray_to_binary[PW-1] = gray[PW-1];
         for (bit_index = PW - 2; bit_index >= 0; bit_index = bit_index - 1)
            gray_to_binary[bit_index] = gray_to_binary[bit_index+1] ^ gray[bit_index];
      end
   endfunction

endmodule

`default_nettype wire
