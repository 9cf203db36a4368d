// ============================================================================
// rfe_capture.v : two-carrier capture into HyperRAM with read-back
// ============================================================================
`default_nettype none

module rfe_capture #(
   parameter FRAME_LOG2        = 6,
   parameter CAPTURE_FIFO_LOG2 = 9,
   parameter READ_FIFO_LOG2    = 5,
   parameter POWERUP_CYCLES    = 15000,
   parameter LATENCY_CYCLES    = 12
) (
   // Datapath slots
   input  wire         clk_dp,
   input  wire         rst_dp,
   input  wire         slot_strobe,
   input  wire [28:0]  slot_index,
   input  wire [255:0] slot_payload,

   // Memory clocks
   input  wire         clk_mem,
   input  wire         clk_mem90,
   input  wire         rst_mem,

   // Register side
   input  wire         clk_reg,
   input  wire         rst_reg,
   input  wire [2:0]   cfg_cap_carrier_a,
   input  wire [2:0]   cfg_cap_carrier_b,
   input  wire [20:0]  cfg_cap_length,
   input  wire         cfg_cap_start,
   input  wire         cfg_cap_stop,
   input  wire         cfg_cap_read,
   input  wire [20:0]  cfg_cap_read_addr,
   input  wire         cfg_cap_read_addr_write,
   input  wire         cfg_cap_clear_refused,
   input  wire         cfg_cap_clear_underrun,
   input  wire         cap_data_pop,
   input  wire         cap_data_cancel,
   output wire [31:0]  cap_data,
   output wire         cap_data_valid,
   output wire         sts_cap_busy,
   output wire         sts_cap_done,
   output wire         sts_cap_refused,
   output wire         sts_cap_overflow,
   output wire         sts_cap_aborted,
   output wire         sts_cap_underrun,
   output wire         sts_cap_stream,
   output wire         sts_cap_mem_ready,
   output wire         sts_cap_read_error,
   output wire         sts_cap_mem_fault,
   output wire [31:0]  sts_cap_mem_id,
   output wire [31:0]  sts_cap_mem_cal,
   output wire         sts_cap_ended,
   output wire [28:0]  sts_cap_start_index,
   output wire [20:0]  sts_cap_count,
   output wire [20:0]  sts_cap_read_addr,

   // HyperRAM pins
   inout  wire [7:0]   hr_dq,
   inout  wire         hr_rwds,
   output wire         hr_cs_n,
   output wire         hr_ck,
   output wire         hr_ck_n,
   output wire         hr_reset_n
);

   // Memory reset leaves
   // rst_mem is the synchronizer output. Every clk_mem register takes it
   // through one of these leaves, so the whole domain is released on the
   // same edge, one cycle after the synchronizer.
   wire rst_mem_control, rst_mem_write, rst_mem_read, rst_mem_cal, rst_mem_pins;

   rfe_reset_leaf mem_reset_control (.clk (clk_mem), .rst_in (rst_mem), .rst_out (rst_mem_control));
   rfe_reset_leaf mem_reset_write   (.clk (clk_mem), .rst_in (rst_mem), .rst_out (rst_mem_write));
   rfe_reset_leaf mem_reset_read    (.clk (clk_mem), .rst_in (rst_mem), .rst_out (rst_mem_read));
   rfe_reset_leaf mem_reset_cal     (.clk (clk_mem), .rst_in (rst_mem), .rst_out (rst_mem_cal));
   rfe_reset_leaf mem_reset_pins    (.clk (clk_mem), .rst_in (rst_mem), .rst_out (rst_mem_pins));

   // Path resets
   // The write path spans all three domains, so a reset of any of them
   // resets every end of it. The read-back path spans memory and registers.
   wire write_reset_any = rst_dp | rst_mem_write | rst_reg;
   wire read_reset_any  = rst_mem_read | rst_reg;
   wire write_reset_dp;
   wire write_reset_mem;
   wire write_reset_reg;
   wire read_reset_mem;
   wire read_reset_reg;

   rfe_reset_sync #(.STAGES(3)) sync_write_dp  (.clk (clk_dp),  .rst_in (write_reset_any), .rst_out (write_reset_dp));
   rfe_reset_sync #(.STAGES(3)) sync_write_mem (.clk (clk_mem), .rst_in (write_reset_any), .rst_out (write_reset_mem));
   rfe_reset_sync #(.STAGES(3)) sync_write_reg (.clk (clk_reg), .rst_in (write_reset_any), .rst_out (write_reset_reg));
   rfe_reset_sync #(.STAGES(3)) sync_read_mem  (.clk (clk_mem), .rst_in (read_reset_any),  .rst_out (read_reset_mem));
   rfe_reset_sync #(.STAGES(3)) sync_read_reg  (.clk (clk_reg), .rst_in (read_reset_any),  .rst_out (read_reset_reg));

   // Register side
   wire         command_send;
   wire [28:0]  command;
   wire         command_busy;
   wire         report_valid;
   wire [29:0]  report;
   wire         done_valid;
   wire [20:0]  done_count_reg;
   wire         read_command_send;
   wire [25:0]  read_command;
   wire         read_command_busy;
   wire [35:0]  readback_rd_data;
   wire         readback_rd_empty;
   wire         readback_rd_pop;

   rfe_capture_control control (
      .clk_reg                 (clk_reg),
      .rst_reg                 (rst_reg),
      .write_path_reset        (write_reset_reg),
      .read_path_reset         (read_reset_reg),
      .mem_ready               (sts_cap_mem_ready),
      .cfg_cap_carrier_a       (cfg_cap_carrier_a),
      .cfg_cap_carrier_b       (cfg_cap_carrier_b),
      .cfg_cap_length          (cfg_cap_length),
      .cfg_cap_start           (cfg_cap_start),
      .cfg_cap_stop            (cfg_cap_stop),
      .cfg_cap_read            (cfg_cap_read),
      .cfg_cap_read_addr       (cfg_cap_read_addr),
      .cfg_cap_read_addr_write (cfg_cap_read_addr_write),
      .cfg_cap_clear_refused   (cfg_cap_clear_refused),
      .cfg_cap_clear_underrun  (cfg_cap_clear_underrun),
      .cap_data_pop            (cap_data_pop),
      .cap_data_cancel         (cap_data_cancel),
      .cap_data                (cap_data),
      .cap_data_valid          (cap_data_valid),
      .sts_cap_busy            (sts_cap_busy),
      .sts_cap_done            (sts_cap_done),
      .sts_cap_refused         (sts_cap_refused),
      .sts_cap_overflow        (sts_cap_overflow),
      .sts_cap_aborted         (sts_cap_aborted),
      .sts_cap_underrun        (sts_cap_underrun),
      .sts_cap_stream          (sts_cap_stream),
      .sts_cap_ended           (sts_cap_ended),
      .sts_cap_start_index     (sts_cap_start_index),
      .sts_cap_count           (sts_cap_count),
      .sts_cap_read_addr       (sts_cap_read_addr),
      .command_send            (command_send),
      .command                 (command),
      .command_busy            (command_busy),
      .report_valid            (report_valid),
      .report                  (report),
      .done_valid              (done_valid),
      .done_count              (done_count_reg),
      .read_command_send       (read_command_send),
      .read_command            (read_command),
      .read_command_busy       (read_command_busy),
      .readback_data           (readback_rd_data),
      .readback_empty          (readback_rd_empty),
      .readback_pop            (readback_rd_pop)
   );

   // Register to datapath: start and stop
   wire         command_valid_dp;
   wire [28:0]  command_dp;

   rfe_handshake #(.WIDTH(29)) command_crossing (
      .src_clk   (clk_reg),
      .src_rst   (write_reset_reg),
      .src_data  (command),
      .src_send  (command_send),
      .src_busy  (command_busy),
      .dst_clk   (clk_dp),
      .dst_rst   (write_reset_dp),
      .dst_data  (command_dp),
      .dst_valid (command_valid_dp)
   );

   // Datapath side
   wire         fifo_write;
   wire [65:0]  fifo_write_data;
   wire         fifo_full;
   wire         report_send;
   wire [29:0]  report_dp;
   wire         report_busy;

   rfe_capture_input #(.FRAME_LOG2(FRAME_LOG2)) capture_input (
      .clk_dp        (clk_dp),
      .rst_dp        (write_reset_dp),
      .slot_strobe   (slot_strobe),
      .slot_index    (slot_index),
      .slot_payload  (slot_payload),
      .command_valid (command_valid_dp),
      .command       (command_dp),
      .fifo_write    (fifo_write),
      .fifo_data     (fifo_write_data),
      .fifo_full     (fifo_full),
      .report_send   (report_send),
      .report        (report_dp),
      .report_busy   (report_busy)
   );

   // Datapath to register: start index and overflow
   rfe_handshake #(.WIDTH(30)) report_crossing (
      .src_clk   (clk_dp),
      .src_rst   (write_reset_dp),
      .src_data  (report_dp),
      .src_send  (report_send),
      .src_busy  (report_busy),
      .dst_clk   (clk_reg),
      .dst_rst   (write_reset_reg),
      .dst_data  (report),
      .dst_valid (report_valid)
   );

   // Unused FIFO flags
   /* verilator lint_off UNUSEDSIGNAL */
   wire [CAPTURE_FIFO_LOG2:0] capture_write_level;
   wire                       readback_full;
   wire [READ_FIFO_LOG2:0]    readback_read_level;
   /* verilator lint_on UNUSEDSIGNAL */

   // Datapath to memory: samples
   wire [65:0]  capture_data;
   wire         capture_empty;
   wire [CAPTURE_FIFO_LOG2:0] capture_level;
   wire         capture_pop;

   rfe_async_fifo #(.WIDTH(66), .DEPTH_LOG2(CAPTURE_FIFO_LOG2)) capture_fifo (
      .wr_clk   (clk_dp),
      .wr_rst   (write_reset_dp),
      .wr_en    (fifo_write),
      .wr_data  (fifo_write_data),
      .wr_full  (fifo_full),
      .wr_full_running (),
      .wr_level (capture_write_level),
      .rd_clk   (clk_mem),
      .rd_rst   (write_reset_mem),
      .rd_en    (capture_pop),
      .rd_data  (capture_data),
      .rd_empty (capture_empty),
      .rd_level (capture_level)
   );

   // Memory to register: capture written
   wire         done_send;
   wire [20:0]  done_count;
   wire         done_busy;

   rfe_handshake #(.WIDTH(21)) done_crossing (
      .src_clk   (clk_mem),
      .src_rst   (write_reset_mem),
      .src_data  (done_count),
      .src_send  (done_send),
      .src_busy  (done_busy),
      .dst_clk   (clk_reg),
      .dst_rst   (write_reset_reg),
      .dst_data  (done_count_reg),
      .dst_valid (done_valid)
   );

   // Register to memory: read stream
   wire         read_command_valid_mem;
   wire [25:0]  read_command_mem;

   rfe_handshake #(.WIDTH(26)) read_command_crossing (
      .src_clk   (clk_reg),
      .src_rst   (read_reset_reg),
      .src_data  (read_command),
      .src_send  (read_command_send),
      .src_busy  (read_command_busy),
      .dst_clk   (clk_mem),
      .dst_rst   (read_reset_mem),
      .dst_data  (read_command_mem),
      .dst_valid (read_command_valid_mem)
   );

   // Memory to register: read-back words
   wire         readback_push;
   wire [35:0]  readback_wr_data;
   wire [READ_FIFO_LOG2:0] readback_wr_level;

   rfe_async_fifo #(.WIDTH(36), .DEPTH_LOG2(READ_FIFO_LOG2)) readback_fifo (
      .wr_clk   (clk_mem),
      .wr_rst   (read_reset_mem),
      .wr_en    (readback_push),
      .wr_data  (readback_wr_data),
      .wr_full  (readback_full),
      .wr_full_running (),
      .wr_level (readback_wr_level),
      .rd_clk   (clk_reg),
      .rd_rst   (read_reset_reg),
      .rd_en    (readback_rd_pop),
      .rd_data  (readback_rd_data),
      .rd_empty (readback_rd_empty),
      .rd_level (readback_read_level)
   );

   // Memory status to register
   // The ID and the calibration result are written before ready or fault
   // rises and held until the next set-up, so they are synchronized with
   // them as a held bus.
   wire        mem_ready;
   wire        read_error;
   wire        mem_fault;
   wire [31:0] mem_id;
   wire [31:0] mem_cal;

   rfe_sync #(.WIDTH(67), .STAGES(2)) sync_mem_status (
      .clk (clk_reg),
      .d   ({mem_ready, read_error, mem_fault, mem_id, mem_cal}),
      .q   ({sts_cap_mem_ready, sts_cap_read_error, sts_cap_mem_fault, sts_cap_mem_id, sts_cap_mem_cal})
   );

   // Controller
   wire        io_reset_n;
   wire        io_cs_n;
   wire        io_ck_enable;
   wire        io_dq_oe;
   wire [7:0]  io_dq_rise;
   wire [7:0]  io_dq_fall;
   wire        io_rwds_oe;
   // The strobe buffer clear is an asynchronous reset of the RWDS-clocked
   // registers and a synchronous clear of the clk_mem side.
   /* verilator lint_off SYNCASYNCNET */
   wire        io_strobe_clear;
   /* verilator lint_on SYNCASYNCNET */
   wire [15:0] strobe_word;
   wire        strobe_valid;
   wire        strobe_pop;
   wire        delay_loadn;
   wire        strobe_move;
   wire        dq_move;
   wire        dq_direction;

   rfe_hyperram_ctrl #(
      .POWERUP_CYCLES    (POWERUP_CYCLES),
      .LATENCY_CYCLES    (LATENCY_CYCLES),
      .CAPTURE_FIFO_LOG2 (CAPTURE_FIFO_LOG2),
      .READ_FIFO_LOG2    (READ_FIFO_LOG2)
   ) controller (
      .clk_mem            (clk_mem),
      .rst_mem            (rst_mem_control),
      .rst_mem_write      (rst_mem_write),
      .rst_mem_read       (rst_mem_read),
      .rst_mem_cal        (rst_mem_cal),
      .rst_mem_pins       (rst_mem_pins),
      .ready              (mem_ready),
      .fault              (mem_fault),
      .memory_id          (mem_id),
      .calibration        (mem_cal),
      .write_path_reset   (write_reset_mem),
      .capture_data       (capture_data),
      .capture_empty      (capture_empty),
      .capture_level      (capture_level),
      .capture_pop        (capture_pop),
      .done_send          (done_send),
      .done_count         (done_count),
      .done_busy          (done_busy),
      .read_path_reset    (read_reset_mem),
      .read_command_valid (read_command_valid_mem),
      .read_command       (read_command_mem),
      .readback_push      (readback_push),
      .readback_data      (readback_wr_data),
      .readback_level     (readback_wr_level),
      .read_error         (read_error),
      .io_reset_n         (io_reset_n),
      .io_cs_n            (io_cs_n),
      .io_ck_enable       (io_ck_enable),
      .io_dq_oe           (io_dq_oe),
      .io_dq_rise         (io_dq_rise),
      .io_dq_fall         (io_dq_fall),
      .io_rwds_oe         (io_rwds_oe),
      .io_strobe_clear    (io_strobe_clear),
      .strobe_word        (strobe_word),
      .strobe_valid       (strobe_valid),
      .strobe_pop         (strobe_pop),
      .io_delay_loadn     (delay_loadn),
      .io_strobe_move     (strobe_move),
      .io_dq_move         (dq_move),
      .io_dq_direction    (dq_direction)
   );

   hyperram_io pins (
      .clk_mem      (clk_mem),
      .clk_mem90    (clk_mem90),
      .rst_mem      (rst_mem_pins),
      .reset_n      (io_reset_n),
      .cs_n         (io_cs_n),
      .ck_enable    (io_ck_enable),
      .dq_oe        (io_dq_oe),
      .dq_rise      (io_dq_rise),
      .dq_fall      (io_dq_fall),
      .rwds_oe      (io_rwds_oe),
      .rwds_rise    (1'b0),
      .rwds_fall    (1'b0),
      .strobe_clear (io_strobe_clear),
      .strobe_word  (strobe_word),
      .strobe_valid (strobe_valid),
      .strobe_pop   (strobe_pop),
      .delay_loadn  (delay_loadn),
      .strobe_move  (strobe_move),
      .dq_move      (dq_move),
      .dq_direction (dq_direction),
      .hr_dq        (hr_dq),
      .hr_rwds      (hr_rwds),
      .hr_cs_n      (hr_cs_n),
      .hr_ck        (hr_ck),
      .hr_ck_n      (hr_ck_n),
      .hr_reset_n   (hr_reset_n)
   );

endmodule

`default_nettype wire
