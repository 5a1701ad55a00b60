module ids_lane_memctl #(
  parameter int RETURN_BEATS = 64,
  parameter int READ_DEPTH = 32,
  parameter int DONE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         job_start,
  input  logic         job_abort,

  // memory port, inputs already registered at the lane edge
  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic         mreq_write,
  output logic [35:0]  mreq_addr,
  output logic [3:0]   mreq_beats,
  output logic [1:0]   mreq_strb,
  output logic         mret_pull,
  input  logic         mret_valid,
  input  logic [127:0] mret_data,
  output logic         mwr_valid,
  input  logic         mwr_ready,
  output logic [127:0] mwr_data,
  output logic         mwr_last,
  input  logic         mdone_valid,

  // read clients
  input  logic         rd0_req_valid,
  output logic         rd0_req_ready,
  input  logic [35:0]  rd0_req_addr,
  input  logic [3:0]   rd0_req_beats,
  output logic         rd0_ret_valid,
  output logic [127:0] rd0_ret_data,
  input  logic         rd1_req_valid,
  output logic         rd1_req_ready,
  input  logic [35:0]  rd1_req_addr,
  input  logic [3:0]   rd1_req_beats,
  output logic         rd1_ret_valid,
  output logic [127:0] rd1_ret_data,

  // write clients
  input  logic         wr0_req_valid,
  output logic         wr0_req_ready,
  input  logic [35:0]  wr0_req_addr,
  input  logic [3:0]   wr0_req_beats,
  input  logic [1:0]   wr0_req_strb,
  input  logic         wr0_beat_valid,
  output logic         wr0_beat_ready,
  input  logic [127:0] wr0_beat_data,
  input  logic         wr0_beat_last,
  output logic         wr0_done,
  input  logic         wr1_req_valid,
  output logic         wr1_req_ready,
  input  logic [35:0]  wr1_req_addr,
  input  logic [3:0]   wr1_req_beats,
  input  logic [1:0]   wr1_req_strb,
  input  logic         wr1_beat_valid,
  output logic         wr1_beat_ready,
  input  logic [127:0] wr1_beat_data,
  input  logic         wr1_beat_last,
  output logic         wr1_done
);

  localparam int READ_BITS = $clog2(READ_DEPTH);
  localparam int DONE_BITS = $clog2(DONE_DEPTH);

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_BEATS,
    WRITE_REQUEST,
    WRITE_ISSUED
  } write_state_t;

  // request register and its acceptance
  logic                 request_valid_prev;
  logic                 request_accept_prev;
  logic                 request_accept;
  logic                 request_load;
  logic                 load_read;
  logic                 load_write;
  logic                 read_turn;
  logic                 write_waited;

  // read requests held as they arrive
  logic                 rd0_held;
  logic [35:0]          rd0_held_addr;
  logic [3:0]           rd0_held_beats;
  logic                 rd1_held;
  logic [35:0]          rd1_held_addr;
  logic [3:0]           rd1_held_beats;

  // read selection
  logic [6:0]           credit;
  logic                 rd0_fits;
  logic                 rd1_fits;
  logic                 read_space;
  logic                 read_go;
  logic                 pick_rd1;
  logic [3:0]           read_beats;

  // read order queue
  logic                  read_abort;
  logic [READ_DEPTH-1:0] read_client;
  logic [3:0]            read_length [READ_DEPTH];
  logic [READ_DEPTH-1:0] read_drop;
  logic [READ_BITS-1:0]  read_head;
  logic [READ_BITS-1:0]  read_tail;
  logic [READ_BITS:0]    read_count;
  logic [READ_BITS-1:0]  head_next;
  logic                  head_advance;
  logic                  head_client;
  logic                  head_drop;
  logic [3:0]            head_length;
  logic [3:0]            return_index;
  logic                  return_last;
  logic                  return_live;

  // write engine
  write_state_t         write_state;
  logic                 write_client;
  logic                 write_abort;
  logic [35:0]          write_addr;
  logic [3:0]           write_beats;
  logic [1:0]           write_strb;
  logic [3:0]           write_left;
  logic                 write_loaded;
  logic                 write_go;
  logic                 beat_source_valid;
  logic [127:0]         beat_source_data;
  logic                 beat_load;
  logic                 mwr_valid_prev;
  logic                 mwr_accept_prev;
  logic                 mwr_accept;

  // completion queue
  logic [DONE_DEPTH-1:0] done_client;
  logic [DONE_DEPTH-1:0] done_drop;
  logic [DONE_BITS-1:0]  done_head;
  logic [DONE_BITS-1:0]  done_tail;
  logic [DONE_BITS:0]    done_count;
  logic                  done_space;

  // ready arrives a cycle late, so the port still shows the old request in the cycle after a transfer
  assign request_accept = mreq_ready && request_valid_prev && !request_accept_prev;
  assign mwr_accept = mwr_ready && mwr_valid_prev && !mwr_accept_prev;

  // a read request is registered before it meets the credit and the arbitration, so that
  // neither reaches back into the client. The client sees ready only while its register is empty.
  // reads still in flight at a job start belong to the job before: their beats are dropped,
  // so that they never reach the new job's clients
  assign read_abort = job_abort || job_start;
  assign rd0_req_ready = !rd0_held && !read_abort && !flush;
  assign rd1_req_ready = !rd1_held && !read_abort && !flush;

  always_ff @(posedge clk) begin
    if (rd0_req_valid && rd0_req_ready) begin
      rd0_held_addr <= rd0_req_addr;
      rd0_held_beats <= rd0_req_beats;
    end
    if (rd1_req_valid && rd1_req_ready) begin
      rd1_held_addr <= rd1_req_addr;
      rd1_held_beats <= rd1_req_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || read_abort) begin
      rd0_held <= 1'b0;
      rd1_held <= 1'b0;
    end else begin
      if (rd0_req_valid && rd0_req_ready) begin
        rd0_held <= 1'b1;
      end else if (load_read && !pick_rd1) begin
        rd0_held <= 1'b0;
      end
      if (rd1_req_valid && rd1_req_ready) begin
        rd1_held <= 1'b1;
      end else if (load_read && pick_rd1) begin
        rd1_held <= 1'b0;
      end
    end
  end

  // read selection, loader and field fetch alternate
  assign rd0_fits = rd0_held && (credit >= ({3'd0, rd0_held_beats} + 7'd1));
  assign rd1_fits = rd1_held && (credit >= ({3'd0, rd1_held_beats} + 7'd1));
  assign read_space = read_count < (READ_BITS + 1)'(READ_DEPTH);
  assign read_go = (rd0_fits || rd1_fits) && read_space && !read_abort;
  assign pick_rd1 = rd1_fits && (!rd0_fits || read_turn);
  assign read_beats = pick_rd1 ? rd1_held_beats : rd0_held_beats;

  assign done_space = done_count < (DONE_BITS + 1)'(DONE_DEPTH);
  assign write_go = (write_state == WRITE_REQUEST) && done_space;

  // a waiting write takes the slot after one read has passed it
  assign request_load = (!mreq_valid || request_accept) && !flush;
  assign load_read = request_load && read_go && !(write_go && write_waited);
  assign load_write = request_load && write_go && !load_read;

  always_ff @(posedge clk) begin
    if (load_read) begin
      mreq_write <= 1'b0;
      mreq_addr <= pick_rd1 ? rd1_held_addr : rd0_held_addr;
      mreq_beats <= read_beats;
      mreq_strb <= 2'b00;
    end else if (load_write) begin
      mreq_write <= 1'b1;
      mreq_addr <= write_addr;
      mreq_beats <= write_beats;
      mreq_strb <= write_abort ? 2'b00 : write_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      mreq_valid <= 1'b0;
      request_valid_prev <= 1'b0;
      request_accept_prev <= 1'b0;
      read_turn <= 1'b0;
      write_waited <= 1'b0;
      credit <= 7'(RETURN_BEATS);
      mret_pull <= 1'b0;
    end else begin
      request_valid_prev <= mreq_valid;
      request_accept_prev <= request_accept;
      mret_pull <= 1'b1;

      if (load_read || load_write) begin
        mreq_valid <= 1'b1;
      end else if (request_accept) begin
        mreq_valid <= 1'b0;
      end

      if (load_read) begin
        read_turn <= !pick_rd1;
      end

      if (load_read && write_go) begin
        write_waited <= 1'b1;
      end else if (load_write) begin
        write_waited <= 1'b0;
      end

      if (load_read && mret_valid) begin
        credit <= credit - {3'd0, read_beats};
      end else if (load_read) begin
        credit <= credit - {3'd0, read_beats} - 7'd1;
      end else if (mret_valid) begin
        credit <= credit + 7'd1;
      end
    end
  end

  // read order queue
  assign return_live = read_count != '0;
  assign return_last = return_index == head_length;
  assign head_advance = mret_valid && return_live && return_last;
  assign head_next = head_advance ? read_head + 1'b1 : read_head;

  always_ff @(posedge clk) begin
    if (load_read) begin
      read_client[read_tail] <= pick_rd1;
      read_length[read_tail] <= read_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_head <= '0;
      read_tail <= '0;
      read_count <= '0;
      read_drop <= '0;
      return_index <= '0;
    end else begin
      if (read_abort) begin
        read_drop <= '1;
      end else if (load_read) begin
        read_drop[read_tail] <= 1'b0;
      end

      if (load_read) begin
        read_tail <= read_tail + 1'b1;
      end

      if (mret_valid && return_live) begin
        if (head_advance) begin
          return_index <= '0;
          read_head <= read_head + 1'b1;
        end else begin
          return_index <= return_index + 4'd1;
        end
      end

      if (load_read && !(mret_valid && return_live && return_last)) begin
        read_count <= read_count + 1'b1;
      end else if (!load_read && mret_valid && return_live && return_last) begin
        read_count <= read_count - 1'b1;
      end
    end
  end

  // the head entry is kept in registers of its own, so that a returned beat reaches its client
  // without the choice among 32 entries. A read loaded into the entry that becomes the head is
  // taken as it is written.
  always_ff @(posedge clk) begin
    if (load_read && (read_tail == head_next)) begin
      head_client <= pick_rd1;
      head_length <= read_beats;
    end else if (head_advance) begin
      head_client <= read_client[head_next];
      head_length <= read_length[head_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_drop <= 1'b0;
    end else if (read_abort) begin
      head_drop <= 1'b1;
    end else if (load_read && (read_tail == head_next)) begin
      head_drop <= 1'b0;
    end else if (head_advance) begin
      head_drop <= read_drop[head_next];
    end
  end

  assign rd0_ret_valid = mret_valid && return_live && !head_drop && !head_client;
  assign rd1_ret_valid = mret_valid && return_live && !head_drop && head_client;
  assign rd0_ret_data = mret_data;
  assign rd1_ret_data = mret_data;

  // write engine, writer ahead of tile writer at burst boundaries
  assign beat_source_valid = write_abort || (write_client ? wr1_beat_valid : wr0_beat_valid);
  assign beat_source_data = write_abort ? '0 : (write_client ? wr1_beat_data : wr0_beat_data);
  assign beat_load = (write_state == WRITE_BEATS) && !write_loaded && (!mwr_valid || mwr_accept) && !flush && beat_source_valid;
  assign wr0_req_ready = (write_state == WRITE_ISSUED) && request_accept && !write_client;
  assign wr1_req_ready = (write_state == WRITE_ISSUED) && request_accept && write_client && !write_abort && !job_abort;
  assign wr0_beat_ready = beat_load && !write_client;
  assign wr1_beat_ready = beat_load && write_client && !write_abort;

  always_ff @(posedge clk) begin
    if (write_state == WRITE_IDLE) begin
      if (wr0_req_valid) begin
        write_addr <= wr0_req_addr;
        write_beats <= wr0_req_beats;
        write_strb <= wr0_req_strb;
      end else begin
        write_addr <= wr1_req_addr;
        write_beats <= wr1_req_beats;
        write_strb <= wr1_req_strb;
      end
    end
    if (beat_load) begin
      mwr_data <= beat_source_data;
      mwr_last <= write_left == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_state <= WRITE_IDLE;
      write_client <= 1'b0;
      write_abort <= 1'b0;
      write_left <= '0;
      write_loaded <= 1'b0;
      mwr_valid <= 1'b0;
      mwr_valid_prev <= 1'b0;
      mwr_accept_prev <= 1'b0;
    end else begin
      mwr_valid_prev <= mwr_valid;
      mwr_accept_prev <= mwr_accept;

      if (beat_load) begin
        mwr_valid <= 1'b1;
      end else if (mwr_accept) begin
        mwr_valid <= 1'b0;
      end

      if (job_abort && write_client && (write_state != WRITE_IDLE)) begin
        write_abort <= 1'b1;
      end

      case (write_state)
        WRITE_IDLE: begin
          write_abort <= 1'b0;
          write_loaded <= 1'b0;
          if (wr0_req_valid) begin
            write_client <= 1'b0;
            write_left <= wr0_req_beats;
            write_state <= WRITE_BEATS;
          end else if (wr1_req_valid && !job_abort) begin
            write_client <= 1'b1;
            write_left <= wr1_req_beats;
            write_state <= WRITE_BEATS;
          end
        end
        WRITE_BEATS: begin
          if (beat_load && (write_left == '0)) begin
            write_loaded <= 1'b1;
          end else if (beat_load) begin
            write_left <= write_left - 4'd1;
          end
          if (mwr_accept && write_loaded) begin
            write_state <= WRITE_REQUEST;
          end
        end
        WRITE_REQUEST: begin
          if (load_write) begin
            write_state <= WRITE_ISSUED;
          end
        end
        WRITE_ISSUED: begin
          if (request_accept) begin
            write_state <= WRITE_IDLE;
          end
        end
        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  // completion queue, mdone arrives in request order
  always_ff @(posedge clk) begin
    if (load_write) begin
      done_client[done_tail] <= write_client;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      done_head <= '0;
      done_tail <= '0;
      done_count <= '0;
      done_drop <= '0;
      wr0_done <= 1'b0;
      wr1_done <= 1'b0;
    end else begin
      wr0_done <= mdone_valid && (done_count != '0) && !done_client[done_head];
      wr1_done <= mdone_valid && (done_count != '0) && done_client[done_head] && !done_drop[done_head] && !job_abort;

      for (int i = 0; i < DONE_DEPTH; i++) begin
        if (job_abort && done_client[i]) begin
          done_drop[i] <= 1'b1;
        end
      end
      if (load_write) begin
        done_drop[done_tail] <= write_abort || (job_abort && write_client);
        done_tail <= done_tail + 1'b1;
      end

      if (mdone_valid && (done_count != '0)) begin
        done_head <= done_head + 1'b1;
      end

      if (load_write && !(mdone_valid && (done_count != '0))) begin
        done_count <= done_count + 1'b1;
      end else if (!load_write && mdone_valid && (done_count != '0)) begin
        done_count <= done_count - 1'b1;
      end
    end
  end

  logic unused_last;
  assign unused_last = wr0_beat_last ^ wr1_beat_last;

endmodule
