// Front half of the pipeline: ingress, reorder, calibration and mixing.
// The header of a full line is fetched two edges after its last sample is accepted (edge a) and
// sits in the stream registers after a+12. The last word of the line lands in bank 0 after a+2, or
// after a+3 when a read of the line before takes that cycle, and that read delays the fetch too. A
// line cut short by a header at h is fetched at h+1, which lets a full line right behind it start
// on time.
module eca_front
  import eca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_clocked_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [33:0] in_data,
  output logic        in_ready,
  output logic        err_frame,

  input  logic        advance,
  input  logic        table_advance,
  output logic        stream_valid,
  output logic [33:0] stream_beat,
  output logic [POSITION_BITS-1:0] stream_position
);

  logic             push;
  logic [31:0]      push_beat;
  logic [2:0]       push_line;
  logic [4:0]       queue_count;
  logic             pop;
  logic             head_valid;
  logic [31:0]      head_beat;
  logic [2:0]       head_line;

  logic [3:0]       line_ready;
  logic [3:0][31:0] line_header;
  logic [3:0][POSITION_BITS:0] line_count;
  logic             line_start;
  logic [2:0]       sequence_line;

  logic             bank_read;
  logic [POSITION_BITS-1:0] bank_read_address;
  logic [63:0]      bank_read_data;
  logic             bank_write;
  logic [POSITION_BITS-1:0] bank_write_address;
  logic [63:0]      bank_write_data;

  logic             lookup_valid;
  logic [1:0]       lookup_kind;
  logic [POSITION_BITS-1:0] lookup_channel;
  logic [3:0]       lookup_target;
  logic [15:0]      lookup_value;
  logic             reordered_valid;
  logic [1:0]       reordered_kind;
  logic             reordered_odd;
  logic [POSITION_BITS-1:0] reordered_channel;
  logic [31:0]      reordered_data;

  logic             total_valid;
  logic [1:0]       total_kind;
  logic [POSITION_BITS-1:0] total_channel;
  logic [3:0]       total_target;
  logic [15:0]      total_value;
  logic             calibrated_valid;
  logic [1:0]       calibrated_kind;
  logic             calibrated_odd;
  logic [31:0]      calibrated_data;

  eca_ingress u_ingress (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_ready           (in_ready),
    .err_frame          (err_frame),
    .push               (push),
    .push_beat          (push_beat),
    .push_line          (push_line),
    .queue_count        (queue_count),
    .line_ready         (line_ready),
    .line_header        (line_header),
    .line_count         (line_count),
    .line_start         (line_start),
    .sequence_line      (sequence_line),
    .bank_read          (bank_read),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  eca_config_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_beat  (push_beat),
    .push_line  (push_line),
    .pop        (pop),
    .head_valid (head_valid),
    .head_beat  (head_beat),
    .head_line  (head_line),
    .count      (queue_count)
  );

  // bank 0, reads first
  eca_sram_1p #(
    .HOLD (1'b0)
  ) u_lb0_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .take       (1'b0),
    .read       (bank_read),
    .write      (bank_write & ~bank_read),
    .address    (bank_read ? bank_read_address : bank_write_address),
    .write_data (bank_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data)
  );

  eca_reorder u_reorder (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_clocked_n     (rst_clocked_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .head_valid        (head_valid),
    .head_beat         (head_beat),
    .head_line         (head_line),
    .pop               (pop),
    .line_ready        (line_ready),
    .line_header       (line_header),
    .line_count        (line_count),
    .line_start        (line_start),
    .sequence_line     (sequence_line),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .lookup_valid      (lookup_valid),
    .lookup_kind       (lookup_kind),
    .lookup_channel    (lookup_channel),
    .lookup_target     (lookup_target),
    .lookup_value      (lookup_value),
    .reordered_valid   (reordered_valid),
    .reordered_kind    (reordered_kind),
    .reordered_odd     (reordered_odd),
    .reordered_channel (reordered_channel),
    .reordered_data    (reordered_data)
  );

  eca_calibration u_calibration (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_clocked_n     (rst_clocked_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .table_advance     (table_advance),
    .lookup_valid      (lookup_valid),
    .lookup_kind       (lookup_kind),
    .lookup_channel    (lookup_channel),
    .lookup_target     (lookup_target),
    .lookup_value      (lookup_value),
    .reordered_valid   (reordered_valid),
    .reordered_kind    (reordered_kind),
    .reordered_odd     (reordered_odd),
    .reordered_channel (reordered_channel),
    .reordered_data    (reordered_data),
    .total_valid       (total_valid),
    .total_kind        (total_kind),
    .total_channel     (total_channel),
    .total_target      (total_target),
    .total_value       (total_value),
    .calibrated_valid  (calibrated_valid),
    .calibrated_kind   (calibrated_kind),
    .calibrated_odd    (calibrated_odd),
    .calibrated_data   (calibrated_data)
  );

  eca_mixing u_mixing (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_clocked_n    (rst_clocked_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .table_advance    (table_advance),
    .total_valid      (total_valid),
    .total_kind       (total_kind),
    .total_channel    (total_channel),
    .total_target     (total_target),
    .total_value      (total_value),
    .calibrated_valid (calibrated_valid),
    .calibrated_kind  (calibrated_kind),
    .calibrated_odd   (calibrated_odd),
    .calibrated_data  (calibrated_data),
    .stream_valid     (stream_valid),
    .stream_beat      (stream_beat),
    .stream_position  (stream_position)
  );

endmodule
