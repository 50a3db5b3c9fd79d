// ===========================================================================
// peak_fifo.sv  Peak record FIFO from the core to the readout
// ===========================================================================

module peak_fifo
  import pfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,

  input  record_t     write_record,
  input  logic        write_valid,
  output logic        write_ready,

  output logic [63:0] pk_data,
  output logic        pk_valid,
  input  logic        pk_ready
);

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Each side holds its port idle while its own request, the other side's
  // request or the other side's acknowledge is seen. A side's acknowledge
  // is its synchronized copy of the other side's request. Pointers are
  // never reset asynchronously: each side clears them while it is idle and
  // knows the other side to be idle, so a pointer jump only reaches a
  // synchronizer whose side ignores it.

  // ---------------------------------------------------------------------------
  // Write side handshake
  // ---------------------------------------------------------------------------

  logic write_request;
  logic write_sees_request;
  logic write_sees_acknowledge;
  logic write_idle;
  logic write_clear;

  logic read_request;
  logic read_sees_request;
  logic read_sees_acknowledge;

  // Handshake synchronizers are not reset, so a request raised by a reset
  // is answered while that reset is still asserted.
  synchronizer u_write_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (read_request),
    .data_out (write_sees_request)
  );

  synchronizer u_write_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (read_sees_request),
    .data_out (write_sees_acknowledge)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b1;
    end else if (write_sees_acknowledge) begin
      write_request <= 1'b0;
    end
  end

  // pointers clear once the read side is known to be idle
  assign write_idle = write_request | write_sees_request | write_sees_acknowledge;
  assign write_clear = write_sees_request | write_sees_acknowledge;

  // ---------------------------------------------------------------------------
  // Write side pointers
  // ---------------------------------------------------------------------------

  logic [8:0] write_pointer;
  logic [8:0] write_pointer_next;
  logic [8:0] write_gray;
  logic [8:0] read_gray;
  logic [8:0] read_gray_seen;
  logic [8:0] read_pointer_seen;
  logic [8:0] read_pointer_decoded;
  logic       full;
  logic       write_fire;

  assign write_ready = ~write_idle & ~full;
  assign write_fire = write_valid & write_ready;

  assign write_pointer_next = write_pointer + 9'(write_fire);
  assign read_pointer_decoded = gray_to_binary(read_gray_seen);

  synchronizer #(.WIDTH(9)) u_read_gray_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  always_ff @(posedge clk) begin
    read_pointer_seen <= read_pointer_decoded;
    if (write_clear) begin
      write_pointer <= 9'd0;
      write_gray    <= 9'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // full counts this cycle's write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (write_idle) begin
      full <= 1'b0;
    end else begin
      full <= (write_pointer_next[8] != read_pointer_seen[8]) & (write_pointer_next[7:0] == read_pointer_seen[7:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic [63:0] write_data;
  logic        read_issue;
  logic [8:0]  read_pointer;
  logic [63:0] read_data;

  assign write_data = write_record;

  sram_2p_256x32 u_sram_low (
    .write_clk     (clk),
    .write_enable  (write_fire),
    .write_address (write_pointer[7:0]),
    .write_data    (write_data[31:0]),
    .read_clk      (rd_clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_data[31:0])
  );

  sram_2p_256x32 u_sram_high (
    .write_clk     (clk),
    .write_enable  (write_fire),
    .write_address (write_pointer[7:0]),
    .write_data    (write_data[63:32]),
    .read_clk      (rd_clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_data[63:32])
  );

  // ---------------------------------------------------------------------------
  // Read side handshake
  // ---------------------------------------------------------------------------

  logic [2:0] request_history;
  logic       read_idle;
  logic       read_clear;

  synchronizer u_read_request_sync (
    .clk      (rd_clk),
    .rst_n    (1'b1),
    .data_in  (write_request),
    .data_out (read_sees_request)
  );

  synchronizer u_read_acknowledge_sync (
    .clk      (rd_clk),
    .rst_n    (1'b1),
    .data_in  (write_sees_request),
    .data_out (read_sees_acknowledge)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_request <= 1'b1;
    end else if (read_sees_acknowledge) begin
      read_request <= 1'b0;
    end
  end

  // The write side clears its pointer in the cycle it drops its request,
  // and the two cross in separate synchronizers. The read side stays idle
  // three cycles longer, so the cleared pointer has settled in its view
  // before it reads.
  always_ff @(posedge rd_clk) begin
    request_history <= {request_history[1:0], read_sees_request};
  end

  assign read_idle = read_request | read_sees_request | read_sees_acknowledge | (|request_history);
  assign read_clear = read_sees_request | read_sees_acknowledge;

  // ---------------------------------------------------------------------------
  // Read side pointers
  // ---------------------------------------------------------------------------

  logic [8:0] read_pointer_next;
  logic [8:0] write_gray_seen;
  logic [8:0] write_pointer_seen;
  logic [8:0] write_pointer_decoded;

  synchronizer #(.WIDTH(9)) u_write_gray_sync (
    .clk      (rd_clk),
    .rst_n    (1'b1),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign read_pointer_next = read_pointer + 9'(read_issue);
  assign write_pointer_decoded = gray_to_binary(write_gray_seen);

  always_ff @(posedge rd_clk) begin
    write_pointer_seen <= write_pointer_decoded;
    if (read_clear) begin
      read_pointer <= 9'd0;
      read_gray    <= 9'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch: memory output, capture, two-entry output stage
  // ---------------------------------------------------------------------------

  logic        memory_valid;
  logic        capture_valid;
  logic        head_valid;
  logic        tail_valid;
  logic [63:0] capture;
  logic [63:0] head;
  logic [63:0] tail;
  logic        capture_push;
  logic        capture_load;
  logic        head_load;
  logic        capture_clk;
  logic        tail_clk;
  logic        head_clk;

  always_comb begin
    capture_push = capture_valid & ~tail_valid;
    capture_load = memory_valid & (~capture_valid | capture_push);
    read_issue = ~read_idle & (read_pointer != write_pointer_seen) & (~memory_valid | capture_load);
  end

  // pk_ready drives the output stage enable directly
  assign head_load = ~head_valid | pk_ready;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      memory_valid  <= 1'b0;
      capture_valid <= 1'b0;
      head_valid    <= 1'b0;
      tail_valid    <= 1'b0;
    end else if (read_idle) begin
      memory_valid  <= 1'b0;
      capture_valid <= 1'b0;
      head_valid    <= 1'b0;
      tail_valid    <= 1'b0;
    end else begin
      memory_valid  <= read_issue | (memory_valid & ~capture_load);
      capture_valid <= capture_load | (capture_valid & ~capture_push);
      if (head_load) begin
        head_valid <= tail_valid | capture_push;
        tail_valid <= 1'b0;
      end else if (capture_push) begin
        tail_valid <= 1'b1;
      end
    end
  end

  // capture at the memory pins
  clock_gate u_capture_gate (
    .clk       (rd_clk),
    .enable    (capture_load),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_data;
  end

  // tail takes the capture only as it moves on
  clock_gate u_tail_gate (
    .clk       (rd_clk),
    .enable    (capture_push),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= capture;
  end

  // The gate sees only flops. pk_ready stays on the load condition
  // alone, to keep the port's budget.
  clock_gate u_head_gate (
    .clk       (rd_clk),
    .enable    (tail_valid | capture_valid),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head <= tail_valid ? tail : capture;
    end
  end

  assign pk_data = head;
  assign pk_valid = head_valid;

endmodule
