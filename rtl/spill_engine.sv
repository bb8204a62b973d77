module spill_engine
  import hie_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // registers
  input  logic             enable,
  input  logic [10:0]      range_mask,
  input  logic [10:0]      range_value,
  input  logic             spill_start,
  input  logic             fill_start,
  input  logic [7:0]       fill_count,
  output logic             spill_running,
  output logic             fill_running,
  output logic             ev_spill_done,
  output logic             ev_fill_done,
  output logic             ev_fill_refused,
  output logic             ev_fill_error,
  output logic             ev_cmd_error,
  output logic [7:0]       spill_buckets,
  output logic [11:0]      spill_images,

  // spilled range, to the tracker side
  output logic             range_spilled,
  output logic [10:0]      spilled_mask,
  output logic [10:0]      spilled_value,
  input  logic             range_busy,

  // spill stream
  output logic             spl_valid,
  input  logic             spl_ready,
  output logic             spl_first,
  output logic             spl_last,
  output logic [127:0]     spl_data,

  // fill stream
  input  logic             fil_valid,
  output logic             fil_ready,
  input  logic             fil_first,
  input  logic             fil_last,
  input  logic [127:0]     fil_data,

  // banks and pool
  output logic [7:0]       bank_spill_valid,
  output logic             pool_spill_valid,
  output spill_req_t       spill_req,
  input  spill_rsp_t [7:0] bank_spill_rsp,
  input  spill_rsp_t       pool_spill_rsp
);

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    DRAIN,
    READ,
    EMPTY,
    STREAM,
    FLUSH,
    RESERVE,
    SYNC,
    COLLECT,
    PLACE,
    POINTERS,
    LINK,
    RELEASE
  } state_t;

  function automatic spill_req_t make_req(spill_op_t op, logic [7:0] bucket, logic [2:0] slot,
                                          bucket_row_t row, ptr_t ptr);
    spill_req_t made;
    made.op = op;
    made.bucket = bucket;
    made.slot = slot;
    made.row = row;
    made.ptr = ptr;
    return made;
  endfunction

  state_t      state;

  // bank bucket of the image and the bucket in hand
  logic [10:0] number;
  logic        at_pool;
  logic [7:0]  at_bucket;
  logic        prev_pool;
  logic [7:0]  prev_bucket;
  logic        image_first;
  logic        image_end;
  logic [1:0]  beat;
  logic [7:0]  reserve_left;
  logic [7:0]  written;
  logic        fill_failed;

  // one bucket of an image
  bucket_row_t image_row;
  ptr_t [7:0]  image_ptr;

  // request to one unit, held until its done pulse
  logic        req_valid;
  logic        req_pool;
  logic [2:0]  req_bank;
  spill_rsp_t  unit_rsp;
  logic        req_done;

  assign unit_rsp = req_pool ? pool_spill_rsp : bank_spill_rsp[req_bank];
  assign req_done = req_valid & unit_rsp.done;
  assign pool_spill_valid = req_valid & req_pool;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_spill_valid[b] = req_valid & ~req_pool & (req_bank == 3'(b));
    end
  end

  // walk of the range in ascending order
  logic [10:0] next_number;
  logic        last_number;

  assign next_number = (((number | spilled_mask) + 11'd1) & ~spilled_mask) | (spilled_value & spilled_mask);
  assign last_number = &(number | spilled_mask);

  // spill beats; empty slots go out as zero
  logic [7:0][13:0] shown_sig;
  ptr_t [7:0]       shown_ptr;
  logic [127:0]     spill_beat;
  logic             spill_more;
  logic             push;
  logic             space;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      shown_sig[s] = image_row.sig[s] & {14{image_row.occupancy[s]}};
      shown_ptr[s] = image_ptr[s] & {39{image_row.occupancy[s]}};
    end
  end

  assign spill_more = image_row.link != 8'd0;

  always_comb begin
    case (beat)
      2'd0:    spill_beat = {7'd0, spill_more, image_row.occupancy, shown_sig};
      2'd1:    spill_beat = {number, shown_ptr[2], shown_ptr[1], shown_ptr[0]};
      2'd2:    spill_beat = {11'd0, shown_ptr[5], shown_ptr[4], shown_ptr[3]};
      default: spill_beat = {50'd0, shown_ptr[7], shown_ptr[6]};
    endcase
  end

  // after a fill error the walk of the range sends nothing
  logic stream_valid;

  assign stream_valid = (state == STREAM) & ~fill_failed;
  assign push = stream_valid & space;

  output_skid #(.WIDTH(130), .CONTROL(2)) u_spill_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stream_valid),
    .in_ready  (space),
    .in_data   ({image_first & (beat == 2'd0), (beat == 2'd3) & ~spill_more, spill_beat}),
    .out_valid (spl_valid),
    .out_ready (spl_ready),
    .out_data  ({spl_first, spl_last, spl_data})
  );

  // fill beats
  logic         fill_active;
  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic [127:0] head_data;
  logic         take;

  assign fill_active = (state == SYNC) | (state == COLLECT) | (state == PLACE) | (state == POINTERS) | (state == LINK);
  assign take = head_valid & (((state == SYNC) & ~head_first) | (state == COLLECT));

  input_skid #(.WIDTH(130)) u_fill_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .open      (enable & fill_active),
    .flush     (~fill_active),
    .in_valid  (fil_valid),
    .in_ready  (fil_ready),
    .in_data   ({fil_first, fil_last, fil_data}),
    .out_valid (head_valid),
    .out_ready (take),
    .out_data  ({head_first, head_last, head_data})
  );

  // fill checks on the beat in hand
  logic        image_wrong;
  logic        framing_wrong;
  bucket_row_t placed_row;

  assign image_wrong = (beat == 2'd1) & image_first & (head_data[127:117] != number);
  assign framing_wrong = (beat == 2'd3) ? (head_last == spill_more) : head_last;

  always_comb begin
    placed_row = image_row;
    placed_row.link = '0;
  end

  // next pointer of the bucket to write
  logic       pointer_found;
  logic [2:0] pointer_slot;

  first_set #(.WIDTH(8)) u_pointer (
    .bits  (image_row.occupancy & ~written),
    .found (pointer_found),
    .index (pointer_slot)
  );

  bucket_row_t link_row;

  always_comb begin
    link_row = '0;
    link_row.link = at_bucket;
  end

  always_ff @(posedge clk) begin
    ev_spill_done <= 1'b0;
    ev_fill_done <= 1'b0;
    ev_fill_refused <= 1'b0;
    ev_fill_error <= 1'b0;
    ev_cmd_error <= 1'b0;

    if (req_done) begin
      req_valid <= 1'b0;
    end

    // commands are taken only while idle
    if ((spill_start | fill_start) & ((state != IDLE) | (spill_start & fill_start))) begin
      ev_cmd_error <= 1'b1;
    end

    case (state)
      IDLE: begin
        if (spill_start & ~fill_start) begin
          if (range_spilled) begin
            ev_cmd_error <= 1'b1;
          end else begin
            range_spilled <= 1'b1;
            spilled_mask <= range_mask;
            spilled_value <= range_value;
            spill_running <= 1'b1;
            number <= range_value & range_mask;
            spill_buckets <= '0;
            spill_images <= '0;
            state <= SETTLE;
          end
        end else if (fill_start & ~spill_start) begin
          if (!range_spilled) begin
            ev_cmd_error <= 1'b1;
          end else begin
            req_valid <= 1'b1;
            req_pool <= 1'b1;
            spill_req <= make_req(SOP_RESERVE, fill_count, '0, '0, '0);
            reserve_left <= fill_count;
            state <= RESERVE;
          end
        end
      end

      // the range check of a command can see the old mark for one more cycle
      SETTLE: begin
        state <= DRAIN;
      end

      DRAIN: begin
        if (!range_busy) begin
          req_valid <= 1'b1;
          req_pool <= 1'b0;
          req_bank <= number[10:8];
          spill_req <= make_req(SOP_READ, number[7:0], '0, '0, '0);
          at_pool <= 1'b0;
          at_bucket <= number[7:0];
          image_first <= 1'b1;
          state <= READ;
        end
      end

      READ: begin
        if (unit_rsp.row_valid) begin
          image_row <= unit_rsp.row;
        end
        if (unit_rsp.ptr_valid) begin
          image_ptr[unit_rsp.slot] <= unit_rsp.ptr;
        end
        if (req_done) begin
          req_valid <= 1'b1;
          if (at_pool) begin
            spill_req <= make_req(SOP_FREE, at_bucket, '0, '0, '0);
            spill_buckets <= spill_buckets + 8'd1;
          end else begin
            spill_req <= make_req(SOP_WRITE_ROW, at_bucket, '0, '0, '0);
          end
          state <= EMPTY;
        end
      end

      EMPTY: begin
        if (req_done) begin
          beat <= fill_failed ? 2'd3 : 2'd0;
          state <= STREAM;
        end
      end

      STREAM: begin
        if (push | fill_failed) begin
          beat <= beat + 2'd1;
          if (beat == 2'd3) begin
            if (spill_more) begin
              req_valid <= 1'b1;
              req_pool <= 1'b1;
              spill_req <= make_req(SOP_READ, image_row.link, '0, '0, '0);
              at_pool <= 1'b1;
              at_bucket <= image_row.link;
              image_first <= 1'b0;
              state <= READ;
            end else begin
              spill_images <= spill_images + 12'd1;
              if (last_number & fill_failed) begin
                req_valid <= 1'b1;
                req_pool <= 1'b1;
                spill_req <= make_req(SOP_RELEASE, '0, '0, '0, '0);
                state <= RELEASE;
              end else if (last_number) begin
                state <= FLUSH;
              end else begin
                number <= next_number;
                req_valid <= 1'b1;
                req_pool <= 1'b0;
                req_bank <= next_number[10:8];
                spill_req <= make_req(SOP_READ, next_number[7:0], '0, '0, '0);
                at_pool <= 1'b0;
                at_bucket <= next_number[7:0];
                image_first <= 1'b1;
                state <= READ;
              end
            end
          end
        end
      end

      // done only once the last beat has left the port
      FLUSH: begin
        if (~spl_valid & space) begin
          spill_running <= 1'b0;
          ev_spill_done <= 1'b1;
          state <= IDLE;
        end
      end

      RESERVE: begin
        if (req_done) begin
          if (unit_rsp.ok) begin
            fill_running <= 1'b1;
            fill_failed <= 1'b0;
            number <= spilled_value & spilled_mask;
            image_first <= 1'b1;
            beat <= '0;
            state <= SYNC;
          end else begin
            ev_fill_refused <= 1'b1;
            state <= IDLE;
          end
        end
      end

      SYNC: begin
        if (head_valid & head_first) begin
          state <= COLLECT;
        end
      end

      COLLECT: begin
        if (take) begin
          beat <= beat + 2'd1;
          case (beat)
            2'd0: begin
              image_row <= bucket_row_t'(head_data);
            end
            2'd1: begin
              image_ptr[0] <= head_data[38:0];
              image_ptr[1] <= head_data[77:39];
              image_ptr[2] <= head_data[116:78];
            end
            2'd2: begin
              image_ptr[3] <= head_data[38:0];
              image_ptr[4] <= head_data[77:39];
              image_ptr[5] <= head_data[116:78];
            end
            default: begin
              image_ptr[6] <= head_data[38:0];
              image_ptr[7] <= head_data[77:39];
            end
          endcase
          image_end <= head_last;
          // A fill error empties the whole range again, as the spill left it, with
          // the walk of a spill that sends nothing. This returns every pool bucket
          // that the fill linked before the reservation is released.
          if (image_wrong | framing_wrong | ((beat == 2'd3) & ~image_first & (reserve_left == 8'd0))) begin
            fill_failed <= 1'b1;
            number <= spilled_value & spilled_mask;
            state <= DRAIN;
          end else if (beat == 2'd3) begin
            req_valid <= 1'b1;
            written <= '0;
            if (image_first) begin
              req_pool <= 1'b0;
              req_bank <= number[10:8];
              spill_req <= make_req(SOP_WRITE_ROW, number[7:0], '0, placed_row, '0);
            end else begin
              req_pool <= 1'b1;
              spill_req <= make_req(SOP_ALLOC, '0, '0, placed_row, '0);
            end
            state <= PLACE;
          end
        end
      end

      PLACE: begin
        if (req_done) begin
          if (image_first) begin
            at_pool <= 1'b0;
            at_bucket <= number[7:0];
            state <= POINTERS;
          end else if (unit_rsp.ok) begin
            at_pool <= 1'b1;
            at_bucket <= unit_rsp.bucket;
            reserve_left <= reserve_left - 8'd1;
            state <= POINTERS;
          end else begin
            fill_failed <= 1'b1;
            number <= spilled_value & spilled_mask;
            state <= DRAIN;
          end
        end
      end

      // the new bucket is complete before the link to it is written
      POINTERS: begin
        if (!req_valid | req_done) begin
          if (pointer_found) begin
            req_valid <= 1'b1;
            req_pool <= at_pool;
            req_bank <= number[10:8];
            spill_req <= make_req(SOP_WRITE_PTR, at_bucket, pointer_slot, '0, image_ptr[pointer_slot]);
            written[pointer_slot] <= 1'b1;
          end else if (!image_first) begin
            req_valid <= 1'b1;
            req_pool <= prev_pool;
            req_bank <= number[10:8];
            spill_req <= make_req(SOP_SET_LINK, prev_bucket, '0, link_row, '0);
            state <= LINK;
          end else begin
            state <= LINK;
          end
        end
      end

      LINK: begin
        if (!req_valid | req_done) begin
          prev_pool <= at_pool;
          prev_bucket <= at_bucket;
          beat <= '0;
          if (!image_end) begin
            image_first <= 1'b0;
            state <= COLLECT;
          end else if (!last_number) begin
            number <= next_number;
            image_first <= 1'b1;
            state <= COLLECT;
          end else begin
            req_valid <= 1'b1;
            req_pool <= 1'b1;
            spill_req <= make_req(SOP_RELEASE, '0, '0, '0, '0);
            state <= RELEASE;
          end
        end
      end

      RELEASE: begin
        if (req_done) begin
          fill_running <= 1'b0;
          state <= IDLE;
          if (fill_failed) begin
            ev_fill_error <= 1'b1;
          end else begin
            ev_fill_done <= 1'b1;
            range_spilled <= 1'b0;
          end
        end
      end

      default: begin
        state <= IDLE;
      end
    endcase

    if (!rst_n) begin
      state <= IDLE;
      req_valid <= 1'b0;
      range_spilled <= 1'b0;
      spilled_mask <= '0;
      spilled_value <= '0;
      spill_running <= 1'b0;
      fill_running <= 1'b0;
      fill_failed <= 1'b0;
      spill_buckets <= '0;
      spill_images <= '0;
      ev_spill_done <= 1'b0;
      ev_fill_done <= 1'b0;
      ev_fill_refused <= 1'b0;
      ev_fill_error <= 1'b0;
      ev_cmd_error <= 1'b0;
    end
  end

endmodule
