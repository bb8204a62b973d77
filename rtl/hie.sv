module hie
  import hie_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         sns_clk,
  input  logic         sns_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_first,
  input  logic         cmd_last,
  input  logic [47:0]  cmd_hdr,
  input  logic [127:0] cmd_data,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,

  output logic         prb_valid,
  input  logic         prb_ready,
  output logic [63:0]  prb_data,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,
  input  logic [5:0]   rec_id,
  input  logic [29:0]  rec_addr,
  input  logic [6:0]   rec_len,
  input  logic         rec_last,

  output logic         spl_valid,
  input  logic         spl_ready,
  output logic         spl_first,
  output logic         spl_last,
  output logic [127:0] spl_data,

  input  logic         fil_valid,
  output logic         fil_ready,
  input  logic         fil_first,
  input  logic         fil_last,
  input  logic [127:0] fil_data,

  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic         ahb_irq,

  input  logic [264:0] tbus_in,
  output logic [264:0] tbus_out,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ahb_rst_n;
  logic sensor_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ahb_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .rst_out_n (ahb_rst_n)
  );

  reset_sync u_sensor_reset (
    .clk       (sns_clk),
    .rst_in_n  (sns_rst_n),
    .rst_out_n (sensor_rst_n)
  );

  // registers
  logic               enable;
  logic [63:0]        hash_seed;
  logic [5:0]         bank_offset;
  logic [5:0]         bucket_offset;
  logic [5:0]         sig_offset;
  logic [10:0]        range_mask;
  logic [10:0]        range_value;
  logic               spill_start;
  logic               fill_start;
  logic [7:0]         fill_count;
  logic               core_irq;
  logic               reg_req;
  logic               reg_write;
  logic [5:2]         reg_addr;
  logic [31:0]        reg_wdata;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic               reg_error;
  logic               host_req;
  logic               host_write;
  logic [5:2]         host_addr;
  logic [31:0]        host_wdata;
  logic               host_done;
  logic               host_error;
  logic [31:0]        host_rdata;

  // status and events
  logic [8:0]         unit_clear_done;
  logic               clear_done;
  logic [8:0][11:0]   unit_slots;
  logic [7:0]         pool_used;
  logic               range_spilled;
  logic [10:0]        spilled_mask;
  logic [10:0]        spilled_value;
  logic               range_busy;
  logic               spill_running;
  logic               fill_running;
  logic               ev_spill_done;
  logic               ev_fill_done;
  logic               ev_fill_refused;
  logic               ev_fill_error;
  logic               ev_cmd_error;
  logic               ev_stale;
  logic               ev_bad_length;
  logic               ev_chain_error;
  logic [7:0]         spill_buckets;
  logic [11:0]        spill_images;

  assign clear_done = &unit_clear_done;

  // command side
  logic                          alloc_valid;
  logic                          alloc_ready;
  logic [ENTRY_BITS-1:0]         alloc_entry;
  logic [47:0]                   alloc_header;
  logic [127:0]                  alloc_beat;
  logic                          beat_valid;
  logic                          beat_first;
  logic                          beat_last;
  logic [127:0]                  beat_data;
  logic [6:0]                    beat_length;
  logic [63:0]                   hash;
  logic                          done_valid;
  logic                          done_open;
  logic                          done_address;
  logic [ENTRY_BITS-1:0]         done_entry;
  logic                          done_bad;
  logic [4:0]                    done_words;
  logic [ADDR_BITS-1:0]          done_expect;
  logic                          fields_valid;
  logic                          fields_open;
  logic                          fields_address;
  logic [ENTRY_BITS-1:0]         fields_entry;
  logic                          fields_bad;
  logic                          fields_spilled;
  logic [2:0]                    fields_bank;
  logic [7:0]                    fields_bucket;
  logic [SIG_BITS-1:0]           fields_sig;
  logic [4:0]                    fields_words;
  logic [ADDR_BITS-1:0]          fields_expect;
  logic                          write_valid;
  logic [7:0]                    write_row;
  logic [255:0]                  write_data;
  logic                          response_valid;
  logic                          response_ready;
  logic [63:0]                   response_data;

  // record side
  logic [TRACKER_DEPTH-1:0]                wait_record;
  logic [TRACKER_DEPTH-1:0][ADDR_BITS-1:0] cand_addr;
  logic [TRACKER_DEPTH-1:0][127:0]         first_beat;
  logic [TRACKER_DEPTH-1:0][6:0]           key_length;
  logic                                    head_valid;
  logic                                    head_first;
  logic                                    head_last;
  logic                                    head_accept;
  logic [127:0]                            head_data;
  logic [ENTRY_BITS-1:0]                   head_id;
  logic [6:0]                              head_len;
  logic                                    head_take;
  logic                                    record_taken;
  logic [ENTRY_BITS-1:0]                   record_entry;
  logic                                    read_valid;
  logic [7:0]                              read_row;
  logic                                    read_grant;
  logic [255:0]                            read_data;
  logic                                    compare_valid;
  logic [ENTRY_BITS-1:0]                   compare_entry;
  logic                                    compare_match;

  // bank side
  logic [7:0]              bank_req_valid;
  logic [7:0]              bank_req_ready;
  bank_req_t [7:0]         bank_req;
  logic [7:0]              bank_rsp_valid;
  bank_rsp_t [7:0]         bank_rsp;
  logic                    pool_req_valid;
  logic                    pool_req_ready;
  bank_req_t               pool_req;
  logic                    pool_rsp_valid;
  bank_rsp_t               pool_rsp;
  logic [7:0]              hop_valid;
  hop_req_t [7:0]          hop_req;
  logic [7:0]              hop_ack;
  logic [8:0]              cand_valid;
  probe_cand_t [8:0]       cand;
  logic [8:0]              cand_ack;
  logic                    probe_sent;
  logic [ENTRY_BITS-1:0]   probe_entry;
  logic [7:0]              bank_spill_valid;
  logic                    pool_spill_valid;
  spill_req_t              spill_req;
  spill_rsp_t [7:0]        bank_spill_rsp;
  spill_rsp_t              pool_spill_rsp;

  cmd_ingest u_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .clear_done    (clear_done),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_first     (cmd_first),
    .cmd_last      (cmd_last),
    .cmd_hdr       (cmd_hdr),
    .cmd_data      (cmd_data),
    .alloc_ready   (alloc_ready),
    .alloc_entry   (alloc_entry),
    .alloc_valid   (alloc_valid),
    .alloc_header  (alloc_header),
    .alloc_beat    (alloc_beat),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .beat_length   (beat_length),
    .done_valid    (done_valid),
    .done_open     (done_open),
    .done_address  (done_address),
    .done_entry    (done_entry),
    .done_bad      (done_bad),
    .done_words    (done_words),
    .done_expect   (done_expect),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_data    (write_data),
    .ev_bad_length (ev_bad_length)
  );

  hash_crc64 u_crc (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .length     (beat_length),
    .seed       (hash_seed),
    /* verilator lint_off PINCONNECTEMPTY */
    .hash_valid (),
    /* verilator lint_on PINCONNECTEMPTY */
    .hash       (hash)
  );

  hash_fields u_fields (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hash           (hash),
    .done_valid     (done_valid),
    .done_open      (done_open),
    .done_address   (done_address),
    .done_entry     (done_entry),
    .done_bad       (done_bad),
    .done_words     (done_words),
    .done_expect    (done_expect),
    .bank_offset    (bank_offset),
    .bucket_offset  (bucket_offset),
    .sig_offset     (sig_offset),
    .range_spilled  (range_spilled),
    .spilled_mask   (spilled_mask),
    .spilled_value  (spilled_value),
    .fields_valid   (fields_valid),
    .fields_open    (fields_open),
    .fields_address (fields_address),
    .fields_entry   (fields_entry),
    .fields_bad     (fields_bad),
    .fields_spilled (fields_spilled),
    .fields_bank    (fields_bank),
    .fields_bucket  (fields_bucket),
    .fields_sig     (fields_sig),
    .fields_words   (fields_words),
    .fields_expect  (fields_expect)
  );

  order_tracker #(.TRACKER_DEPTH(TRACKER_DEPTH)) u_tracker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_entry     (alloc_entry),
    .alloc_header    (alloc_header),
    .alloc_beat      (alloc_beat),
    .fields_valid    (fields_valid),
    .fields_open     (fields_open),
    .fields_address  (fields_address),
    .fields_entry    (fields_entry),
    .fields_bad      (fields_bad),
    .fields_spilled  (fields_spilled),
    .fields_bank     (fields_bank),
    .fields_bucket   (fields_bucket),
    .fields_sig      (fields_sig),
    .fields_words    (fields_words),
    .fields_expect   (fields_expect),
    .spilled_mask    (spilled_mask),
    .spilled_value   (spilled_value),
    .range_busy      (range_busy),
    .bank_req_valid  (bank_req_valid),
    .bank_req_ready  (bank_req_ready),
    .bank_req        (bank_req),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp        (bank_rsp),
    .pool_req_valid  (pool_req_valid),
    .pool_req_ready  (pool_req_ready),
    .pool_req        (pool_req),
    .pool_rsp_valid  (pool_rsp_valid),
    .pool_rsp        (pool_rsp),
    .probe_sent      (probe_sent),
    .probe_entry     (probe_entry),
    .wait_record     (wait_record),
    .cand_addr       (cand_addr),
    .first_beat      (first_beat),
    .key_length      (key_length),
    .record_taken    (record_taken),
    .record_entry    (record_entry),
    .compare_valid   (compare_valid),
    .compare_entry   (compare_entry),
    .compare_match   (compare_match),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_data   (response_data)
  );

  response_port u_response (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (response_valid),
    .in_ready  (response_ready),
    .in_data   (response_data),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data)
  );

  key_buffer u_key_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_row    (read_row),
    .read_grant  (read_grant),
    .read_data   (read_data)
  );

  record_port #(.TRACKER_DEPTH(TRACKER_DEPTH)) u_record (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear_done   (clear_done),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_id       (rec_id),
    .rec_addr     (rec_addr),
    .rec_len      (rec_len),
    .rec_last     (rec_last),
    .wait_record  (wait_record),
    .cand_addr    (cand_addr),
    .head_valid   (head_valid),
    .head_first   (head_first),
    .head_last    (head_last),
    .head_accept  (head_accept),
    .head_data    (head_data),
    .head_id      (head_id),
    .head_len     (head_len),
    .head_take    (head_take),
    .record_taken (record_taken),
    .record_entry (record_entry),
    .ev_stale     (ev_stale)
  );

  key_compare #(.TRACKER_DEPTH(TRACKER_DEPTH)) u_compare (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_accept    (head_accept),
    .head_data      (head_data),
    .head_id        (head_id),
    .head_len       (head_len),
    .head_take      (head_take),
    .first_beat     (first_beat),
    .key_length     (key_length),
    .read_valid     (read_valid),
    .read_row       (read_row),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .result_valid   (compare_valid),
    .result_entry   (compare_entry),
    .result_match   (compare_match)
  );

  // banks, pool and probes
  for (genvar b = 0; b < 8; b++) begin : g_bank
    bank_unit u_bank (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .bank_req_valid (bank_req_valid[b]),
      .bank_req_ready (bank_req_ready[b]),
      .bank_req       (bank_req[b]),
      .bank_rsp_valid (bank_rsp_valid[b]),
      .bank_rsp       (bank_rsp[b]),
      .hop_valid      (hop_valid[b]),
      .hop_req        (hop_req[b]),
      .hop_ack        (hop_ack[b]),
      .cand_valid     (cand_valid[b]),
      .cand           (cand[b]),
      .cand_ack       (cand_ack[b]),
      .spill_valid    (bank_spill_valid[b]),
      .spill_req      (spill_req),
      .spill_rsp      (bank_spill_rsp[b]),
      .clear_done     (unit_clear_done[b]),
      .slots          (unit_slots[b])
    );
  end

  pool_unit u_pool (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pool_req_valid (pool_req_valid),
    .pool_req_ready (pool_req_ready),
    .pool_req       (pool_req),
    .pool_rsp_valid (pool_rsp_valid),
    .pool_rsp       (pool_rsp),
    .hop_valid      (hop_valid),
    .hop_req        (hop_req),
    .hop_ack        (hop_ack),
    .cand_valid     (cand_valid[8]),
    .cand           (cand[8]),
    .cand_ack       (cand_ack[8]),
    .spill_valid    (pool_spill_valid),
    .spill_req      (spill_req),
    .spill_rsp      (pool_spill_rsp),
    .clear_done     (unit_clear_done[8]),
    .slots          (unit_slots[8]),
    .pool_used      (pool_used)
  );

  // a walk stopped at its hop limit
  assign ev_chain_error = pool_rsp_valid & (pool_rsp.kind == BRS_LOOP);

  probe_port u_probe (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cand_valid (cand_valid),
    .cand       (cand),
    .cand_ack   (cand_ack),
    .prb_valid  (prb_valid),
    .prb_ready  (prb_ready),
    .prb_data   (prb_data),
    .sent_valid (probe_sent),
    .sent_entry (probe_entry)
  );

  spill_engine u_spill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .enable           (enable),
    .range_mask       (range_mask),
    .range_value      (range_value),
    .spill_start      (spill_start),
    .fill_start       (fill_start),
    .fill_count       (fill_count),
    .spill_running    (spill_running),
    .fill_running     (fill_running),
    .ev_spill_done    (ev_spill_done),
    .ev_fill_done     (ev_fill_done),
    .ev_fill_refused  (ev_fill_refused),
    .ev_fill_error    (ev_fill_error),
    .ev_cmd_error     (ev_cmd_error),
    .spill_buckets    (spill_buckets),
    .spill_images     (spill_images),
    .range_spilled    (range_spilled),
    .spilled_mask     (spilled_mask),
    .spilled_value    (spilled_value),
    .range_busy       (range_busy),
    .spl_valid        (spl_valid),
    .spl_ready        (spl_ready),
    .spl_first        (spl_first),
    .spl_last         (spl_last),
    .spl_data         (spl_data),
    .fil_valid        (fil_valid),
    .fil_ready        (fil_ready),
    .fil_first        (fil_first),
    .fil_last         (fil_last),
    .fil_data         (fil_data),
    .bank_spill_valid (bank_spill_valid),
    .pool_spill_valid (pool_spill_valid),
    .spill_req        (spill_req),
    .bank_spill_rsp   (bank_spill_rsp),
    .pool_spill_rsp   (pool_spill_rsp)
  );

  // control registers and the AHB crossing
  csr_block u_csr (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .enable          (enable),
    .hash_seed       (hash_seed),
    .bank_offset     (bank_offset),
    .bucket_offset   (bucket_offset),
    .sig_offset      (sig_offset),
    .range_mask      (range_mask),
    .range_value     (range_value),
    .spill_start     (spill_start),
    .fill_start      (fill_start),
    .fill_count      (fill_count),
    /* verilator lint_off PINCONNECTEMPTY */
    .threshold       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clear_done      (clear_done),
    .range_spilled   (range_spilled),
    .spill_running   (spill_running),
    .fill_running    (fill_running),
    .ev_spill_done   (ev_spill_done),
    .ev_fill_done    (ev_fill_done),
    .ev_fill_refused (ev_fill_refused),
    .ev_fill_error   (ev_fill_error),
    .ev_cmd_error    (ev_cmd_error),
    .ev_stale        (ev_stale),
    .ev_chain_error  (ev_chain_error),
    .ev_bad_length   (ev_bad_length),
    .spill_buckets   (spill_buckets),
    .spill_images    (spill_images),
    .unit_slots      (unit_slots),
    .pool_used       (pool_used),
    .irq             (core_irq)
  );

  ahb_bridge u_bridge (
    .hclk       (hclk),
    .hrst_n     (ahb_rst_n),
    .host_req   (host_req),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_done  (host_done),
    .host_error (host_error),
    .host_rdata (host_rdata),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  // sensor registers stay in the AHB domain
  logic        trim_write;
  logic [11:0] sensor_code;
  logic        sensor_code_valid;
  logic [5:0]  sensor_trim;
  logic        sensor_hclk_rst_n;
  logic [5:0]  sensor_trim_pins;
  logic [11:0] sensor_code_pins;

  ahb_slave u_ahb (
    .hclk              (hclk),
    .hrst_n            (ahb_rst_n),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_burst         (ahb_burst),
    .ahb_prot          (ahb_prot),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_rdata         (ahb_rdata),
    .ahb_readyout      (ahb_readyout),
    .ahb_resp          (ahb_resp),
    .ahb_irq           (ahb_irq),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_done         (host_done),
    .host_error        (host_error),
    .host_rdata        (host_rdata),
    .core_irq          (core_irq),
    .trim_write        (trim_write),
    .sensor_code       (sensor_code),
    .sensor_code_valid (sensor_code_valid),
    .sensor_trim       (sensor_trim),
    .sensor_rst_n      (sensor_hclk_rst_n)
  );

  sensor_if u_sensor_if (
    .sns_clk           (sns_clk),
    .sns_rst_n         (sensor_rst_n),
    .code_in           (sensor_code_pins),
    .trim_out          (sensor_trim_pins),
    .hclk              (hclk),
    .trim_write        (trim_write),
    .trim_wdata        (ahb_wdata[5:0]),
    .sensor_code       (sensor_code),
    .sensor_code_valid (sensor_code_valid),
    .sensor_trim       (sensor_trim),
    .sensor_rst_n      (sensor_hclk_rst_n)
  );

  thermal_sensor u_sensor (
    .clk  (sns_clk),
    .trim (sensor_trim_pins),
    .code (sensor_code_pins)
  );

  through_bus u_through (
    .clk      (clk),
    .tbus_in  (tbus_in),
    .tbus_out (tbus_out)
  );

endmodule
