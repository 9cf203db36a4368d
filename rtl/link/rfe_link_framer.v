// ============================================================================
// rfe_link_framer.v : link timebase, slot framer, CRC and gearbox
// ============================================================================
`default_nettype none

module rfe_link_framer #(
   parameter FRAME_LOG2 = 6,
   parameter LOAD_CYCLE = 2
) (
   input  wire         clk_link,
   input  wire         rst_timebase,
   input  wire         rst_link,

   input  wire         mark_toggle,
   input  wire [15:0]  mark_index,

   input  wire [287:0] fifo_head,
   input  wire         fifo_empty,
   output wire         fifo_read,

   output reg  [39:0]  tx_data,
   output reg  [3:0]   tx_frame,

   output reg          aligned,
   output reg          running,
   output reg  [7:0]   realigns,
   output reg  [7:0]   late_slots,
   output reg  [15:0]  empty_slots
);

   // Local copy of the link reset
   // The reset synchronizer sits near the register domain, so the framer takes
   // one more register stage here to keep that route out of its own paths.
   reg rst_local = 1'b1;

   always @(posedge clk_link)
      rst_local <= rst_link;


   // ==========================================================================
   // Timebase
   // ==========================================================================
   // index_ahead and tb_cycle count slots and link cycles at a fixed offset
   // from dp_count, with slots numbered as slot_index numbers them. They are
   // loaded from the frame marker once after the divider is locked and then
   // only checked, so a link reset does not move them. index_ahead is one
   // ahead of the current slot, so the marker check is a plain compare.
   // target is the slot that the next load cycle builds.
   wire mark_sync;
   reg  mark_last;
   reg  [15:0] index_ahead;
   reg  [2:0]  tb_cycle;
   reg  [15:0] target;
   reg         load_cycle;

   rfe_sync #(.WIDTH(1), .STAGES(2)) sync_mark (
      .clk (clk_link),
      .d   (mark_toggle),
      .q   (mark_sync)
   );

   // mark_index is held for a frame around its toggle, so it is captured
   // every cycle and used only once the toggle has crossed.
   reg [15:0] mark_held;

   always @(posedge clk_link)
      mark_held <= mark_index;

   // load_cycle is kept as a register, set when tb_cycle equals LOAD_CYCLE,
   // so that the slot word load passes a single LUT.
   localparam [2:0] LOAD_FIRST = LOAD_CYCLE[2:0];
   localparam [2:0] LOAD_AHEAD = LOAD_FIRST - 3'd1;

   // The index compare is registered a cycle ahead of its use. Both of its
   // inputs are stable then, because mark_held has been held for half a
   // frame when the toggle crosses and index_ahead only steps after cycle 7.
   reg index_match;

   always @(posedge clk_link)
      index_match <= index_ahead == mark_held;

   wire mark_seen = mark_sync ^ mark_last;
   wire in_step   = (tb_cycle == 3'd7) && index_match;

   // The marker edge detector runs through reset, so a toggle that happened
   // while the timebase was held is never taken as a fresh frame boundary.
   initial
      mark_last = 1'b0;

   always @(posedge clk_link)
      mark_last <= mark_sync;

   always @(posedge clk_link or posedge rst_timebase)
      if (rst_timebase) begin
         tb_cycle <= 3'd0;
         target   <= 16'd0;
         aligned  <= 1'b0;
         realigns <= 8'd0;

         index_ahead <= 16'd1;
         load_cycle  <= (LOAD_FIRST == 3'd0);
      end else begin
         if (mark_seen && !(aligned && in_step)) begin
            tb_cycle <= 3'd0;
            target   <= mark_held;
            aligned  <= 1'b1;

            index_ahead <= mark_held + 1'b1;
            load_cycle  <= (LOAD_FIRST == 3'd0);
            if (aligned && realigns != 8'hFF)
               realigns <= realigns + 1'b1;
         end else begin
            tb_cycle <= tb_cycle + 1'b1;
            if (tb_cycle == 3'd7)
               index_ahead <= index_ahead + 1'b1;
            if (load_cycle)
               target <= target + 1'b1;

            load_cycle <= (tb_cycle == LOAD_AHEAD);
         end
      end

   // ==========================================================================
   // FIFO reader
   // ==========================================================================
   // Tag checks and the empty flag are registered, so neither the block RAM
   // output nor the pointer compare reaches the FIFO read address in one
   // cycle. The head itself is registered before any logic, because the block
   // RAM output comes 4.1 ns into the cycle. The RAM shows an entry one cycle
   // before the empty flag clears, so the registered head is valid by the
   // time the checks and the slot word use it. After a pop the head of the
   // next two cycles is still the old one, so the checks on it are dropped.
   localparam [8:0] SLOT_SPAN = 9'd1 << FRAME_LOG2;
   localparam [7:0] SLOT_MASK = SLOT_SPAN[7:0] - 8'd1;

   reg  [287:0] head;
   wire [5:0]   tag_age = target[5:0] - head[5:0];
   reg          match_ready;
   reg          stale_ready;
   reg          popped;

   wire use_head  = load_cycle && match_ready;
   wire drop_head = !load_cycle && stale_ready;
   wire head_open = !fifo_empty && !fifo_read && !popped;

   assign fifo_read = use_head | drop_head;

   always @(posedge clk_link)
      head <= fifo_head;

   always @(posedge clk_link)
      if (rst_local) begin
         match_ready <= 1'b0;
         stale_ready <= 1'b0;
         popped      <= 1'b0;
      end else begin
         match_ready <= head_open && (tag_age == 6'd0);
         stale_ready <= head_open && (tag_age != 6'd0) && !tag_age[5];
         popped      <= fifo_read;
      end

   wire [7:0] slot_number  = target[7:0] & SLOT_MASK;
   wire [7:0] frame_number = target[FRAME_LOG2 +: 8];
   wire       start_now    = running | (aligned && slot_number == 8'd0);

   // ==========================================================================
   // Slot word
   // ==========================================================================
   // The word shifts out 40 bits a cycle from its top, so chunk c of the
   // slot is always word[319:280] and no wide multiplexer is needed.
   reg  [319:0] word;
   reg          word_live;
   reg  [2:0]   chunk;
   reg  [15:0]  crc;

   always @(posedge clk_link)
      if (rst_local) begin
         running     <= 1'b0;
         word_live   <= 1'b0;
         late_slots  <= 8'd0;
         empty_slots <= 16'd0;
      end else begin
         if (load_cycle) begin
            running   <= start_now;
            word_live <= start_now;
            if (start_now && !use_head && empty_slots != 16'hFFFF)
               empty_slots <= empty_slots + 1'b1;
         end

         if (drop_head && late_slots != 8'hFF)
            late_slots <= late_slots + 1'b1;
      end

   // An empty slot keeps only its slot and frame numbers.
   wire [255:0] payload    = head[287:32] & {256{use_head}};
   wire [7:0]   carrier_ok = head[31:24]  & {8{use_head}};
   wire [1:0]   band_ok    = head[23:22]  & {2{use_head}};
   wire [15:0]  aux_word   = head[21:6]   & {16{use_head}};

   always @(posedge clk_link)
      if (load_cycle)
         word <= {payload, slot_number, carrier_ok, frame_number,
                  band_ok, 6'd0, aux_word, 16'd0};
      else
         word <= {word[279:0], 40'd0};

   // ==========================================================================
   // Gearbox and CRC
   // ==========================================================================
   // Chunk 7 carries the CRC. The CRC is linear, so the share of each chunk
   // is folded alone a cycle ahead and then into the state, which lags the
   // output by two chunks. Chunk 7 adds the last two shares on the way out.
   // Each CRC bit is written as the parity of a constant mask, so synthesis
   // builds balanced XOR trees of at most 40 inputs.
   wire [39:0] chunk_bits = word[319:280];
   reg  [15:0] share;
   reg  [15:0] share_late;
   reg  [15:0] share_tail;
   reg         chunk_first;
   reg         chunk_last;
   wire [15:0] crc_next;
   wire [15:0] crc_final;

   genvar k;
   generate
      for (k = 0; k < 16; k = k + 1) begin : crc_bit
         localparam [39:0] CHUNK_MASK = chunk_mask(k, 0);
         localparam [39:0] LATE_MASK  = chunk_mask(k, 1);
         localparam [23:0] TAIL_MASK  = tail_mask(k);
         localparam [15:0] STEP_MASK  = state_mask(k, 0);
         localparam [15:0] LAST_MASK  = state_mask(k, 1);

         always @(posedge clk_link) begin
            share[k]      <= ^(chunk_bits & CHUNK_MASK);
            share_late[k] <= ^(chunk_bits & LATE_MASK);
            share_tail[k] <= ^(word[279:256] & TAIL_MASK);
         end

         assign crc_next[k]  = ^(crc & STEP_MASK) ^ share[k];
         assign crc_final[k] = ^(crc & LAST_MASK) ^ share_late[k] ^ share_tail[k];
      end
   endgenerate

   always @(posedge clk_link)
      if (rst_local) begin
         chunk       <= 3'd0;
         chunk_first <= 1'b0;
         chunk_last  <= 1'b0;
      end else begin
         chunk       <= load_cycle ? 3'd0 : chunk + 1'b1;
         chunk_first <= load_cycle;
         chunk_last  <= !load_cycle && (chunk == 3'd6);
      end

   always @(posedge clk_link)
      crc <= chunk_first ? 16'hFFFF : crc_next;

   always @(posedge clk_link)
      if (rst_local || !word_live) begin
         tx_data  <= 40'd0;
         tx_frame <= 4'd0;
      end else begin
         tx_data  <= chunk_last ? {chunk_bits[39:16], crc_final} : chunk_bits;
         tx_frame <= {chunk_first && word[63:56] == 8'd0, 3'b000};
      end

   // CRC-16, polynomial 0x1021, most significant bit first
   function [15:0] crc_fold40;
      input [15:0] state;
      input [39:0] bits;
      integer      i;
      reg   [15:0] value;
      begin
         value = state;
         for (i = 39; i >= 0; i = i - 1)
            value = {value[14:0], 1'b0} ^ ((value[15] ^ bits[i]) ? 16'h1021 : 16'h0000);
         crc_fold40 = value;
      end
   endfunction

   // Masks of the CRC as a linear map. after_24 adds the fold of 24 zero bits.
   function [39:0] chunk_mask;
      input [3:0]   bit_index;
      input         after_24;
      integer       i;
      reg   [15:0]  column;
      begin
         for (i = 0; i < 40; i = i + 1) begin
            column = crc_fold40(16'h0000, 40'd1 << i);
            if (after_24)
               column = crc_fold24(column, 24'd0);
            chunk_mask[i] = column[bit_index];
         end
      end
   endfunction

   function [23:0] tail_mask;
      input [3:0]   bit_index;
      integer       i;
      reg   [15:0]  column;
      begin
         for (i = 0; i < 24; i = i + 1) begin
            column       = crc_fold24(16'h0000, 24'd1 << i);
            tail_mask[i] = column[bit_index];
         end
      end
   endfunction

   function [15:0] state_mask;
      input [3:0]   bit_index;
      input         after_24;
      integer       i;
      reg   [15:0]  column;
      begin
         for (i = 0; i < 16; i = i + 1) begin
            column = crc_fold40(16'd1 << i, 40'd0);
            if (after_24)
               column = crc_fold24(column, 24'd0);
            state_mask[i] = column[bit_index];
         end
      end
   endfunction

   function [15:0] crc_fold24;
      input [15:0] state;
      input [23:0] bits;
      integer      i;
      reg   [15:0] value;
      begin
         value = state;
         for (i = 23; i >= 0; i = i - 1)
            value = {value[14:0], 1'b0} ^ ((value[15] ^ bits[i]) ? 16'h1021 : 16'h0000);
         crc_fold24 = value;
      end
   endfunction

endmodule

`default_nettype wire
