// ============================================================================
// spi_host_model.v : SPI mode 0 register bus host
// ============================================================================
`timescale 1ps / 1ps

module spi_host_model #(
   parameter real SCLK_PERIOD_PS = 80000.0,
   parameter integer BURST_DEPTH = 65536
) (
   output reg  spi_sclk,
   output reg  spi_cs_n,
   output reg  spi_mosi,
   input  wire spi_miso
);

   // ========================================================================
   // Settings
   // ========================================================================
   // sample_offset_ps moves the MISO sample point from the SCLK rising edge,
   // negative values sampling earlier to stand for host setup time and board
   // delay. start_delay_ps shifts the first SCLK edge after CS falls, which
   // moves SCLK against the slave's oversampling clock.
   real    period_ps;
   real    sample_offset_ps;
   real    start_delay_ps;
   real    gap_ps;
   real    setup_margin_ps;
   integer transactions;

   initial begin
      period_ps        = SCLK_PERIOD_PS;
      sample_offset_ps = 0.0;
      start_delay_ps   = SCLK_PERIOD_PS / 2.0;
      gap_ps           = SCLK_PERIOD_PS;
      setup_margin_ps  = 1.0e12;
      transactions     = 0;
      spi_sclk         = 1'b0;
      spi_cs_n         = 1'b1;
      spi_mosi         = 1'b0;
   end

   task set_period;
      input real value_ps;
      period_ps = value_ps;
   endtask

   task set_sample_offset;
      input real value_ps;
      sample_offset_ps = value_ps;
   endtask

   task set_start_delay;
      input real value_ps;
      start_delay_ps = value_ps;
   endtask

   // ========================================================================
   // MISO monitor
   // ========================================================================
   realtime miso_change;
   initial miso_change = 0.0;

   always @(posedge spi_miso or negedge spi_miso)
      miso_change = $realtime;

   // ========================================================================
   // Bit level
   // ========================================================================
   // MOSI changes half a period before each rising edge. The host samples MISO
   // at the rising edge plus sample_offset_ps and records the setup margin.
   reg miso_sample;

   task clock_bit;
      input  mosi_bit;
      output miso_bit;
      begin
         spi_mosi = mosi_bit;
         if (sample_offset_ps <= 0.0) begin
            #(period_ps / 2.0 + sample_offset_ps);
            miso_bit = spi_miso;
            note_margin;
            #(-sample_offset_ps);
            spi_sclk = 1'b1;
            #(period_ps / 2.0);
         end else begin
            #(period_ps / 2.0);
            spi_sclk = 1'b1;
            #(sample_offset_ps);
            miso_bit = spi_miso;
            note_margin;
            #(period_ps / 2.0 - sample_offset_ps);
         end
         spi_sclk = 1'b0;
      end
   endtask

   task note_margin;
      if ($realtime - miso_change < setup_margin_ps)
         setup_margin_ps = $realtime - miso_change;
   endtask

   task clock_byte;
      input  [7:0] mosi_byte;
      output [7:0] miso_byte;
      integer      bit_number;
      begin
         for (bit_number = 7; bit_number >= 0; bit_number = bit_number - 1) begin
            clock_bit(mosi_byte[bit_number], miso_sample);
            miso_byte[bit_number] = miso_sample;
         end
      end
   endtask

   reg [7:0] discard;

   task begin_transaction;
      input        read;
      input [13:0] address;
      begin
         spi_sclk = 1'b0;
         spi_cs_n = 1'b0;
         #(start_delay_ps - period_ps / 2.0);
         clock_byte({read, 1'b0, address[13:8]}, discard);
         clock_byte(address[7:0], discard);
      end
   endtask

   task end_transaction;
      begin
         #(period_ps / 2.0);
         spi_cs_n = 1'b1;
         spi_mosi = 1'b0;
         #(gap_ps);
         transactions = transactions + 1;
      end
   endtask

   // ========================================================================
   // Register access
   // ========================================================================
   // One process moves every transaction, and the tasks only post a request
   // and wait for it, which keeps the code of each call site small.
   reg [31:0] burst_data [0:BURST_DEPTH - 1];
   reg [31:0] write_words [0:15];
   reg [31:0] read_word;
   reg        request_read;
   reg [13:0] request_address;
   reg [31:0] request_data;
   integer    request_count;
   integer    word_index;
   reg        request_pending;

   initial request_pending = 1'b0;

   always begin
      wait (request_pending);
      begin_transaction(request_read, request_address);
      if (request_read) begin
         clock_byte(8'h00, discard);
         for (word_index = 0; word_index < request_count; word_index = word_index + 1) begin
            clock_byte(8'h00, read_word[31:24]);
            clock_byte(8'h00, read_word[23:16]);
            clock_byte(8'h00, read_word[15:8]);
            clock_byte(8'h00, read_word[7:0]);
            if (word_index < BURST_DEPTH)
               burst_data[word_index] = read_word;
         end
      end else begin
         for (word_index = 0; word_index < request_count; word_index = word_index + 1) begin
            request_data = (request_count == 1) ? request_data : write_words[word_index];
            clock_byte(request_data[31:24], discard);
            clock_byte(request_data[23:16], discard);
            clock_byte(request_data[15:8], discard);
            clock_byte(request_data[7:0], discard);
         end
      end
      end_transaction;
      request_pending = 1'b0;
   end

   task write_register;
      input [13:0] address;
      input [31:0] data;
      begin
         request_read    = 1'b0;
         request_address = address;
         request_data    = data;
         request_count   = 1;
         request_pending = 1'b1;
         wait (!request_pending);
      end
   endtask

   // count words of write_words from address up, in one transaction
   task write_burst;
      input [13:0]  address;
      input integer count;
      begin
         request_read    = 1'b0;
         request_address = address;
         request_count   = count;
         request_pending = 1'b1;
         wait (!request_pending);
      end
   endtask

   // count words from one address, kept in burst_data
   task read_burst;
      input [13:0]  address;
      input integer count;
      begin
         request_read    = 1'b1;
         request_address = address;
         request_count   = count;
         request_pending = 1'b1;
         wait (!request_pending);
      end
   endtask

   task read_register;
      input  [13:0] address;
      output [31:0] data;
      begin
         read_burst(address, 1);
         data = burst_data[0];
      end
   endtask

endmodule
