// Source block buffer, eight beats with a registered ready, read in step with the prediction
module src_fifo (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_q,
  input  logic            scan_en,
  input  logic            checks_on,

  input  logic            src_valid,
  input  logic [127:0]    src_data,
  output logic            src_ready,

  output logic [3:0]      level,
  input  logic            pop,
  output logic [127:0]    source
);

  logic [127:0]   entry [8];
  logic [2:0]     head;
  logic [2:0]     tail;
  logic           pending;
  logic [3:0]     count;
  logic [2:0]     capture;
  logic           source_gclk;

  assign level = count + {3'd0, pending};
  assign capture = tail + {2'd0, pending};

  // Entries from the port, gated one by one so that the capture pointer drives eight enables
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic         entry_gclk;
    logic [127:0] stored;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (src_ready & (capture == 3'(e))),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      stored <= src_data;
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head <= 3'd0;
      tail <= 3'd0;
      pending <= 1'b0;
      count <= 4'd0;
    end else begin
      head <= head + {2'd0, pop};
      tail <= capture;
      pending <= src_valid & src_ready;
      count <= level - {3'd0, pop};
    end
  end

  // The ready assumes a beat arrives at every edge where it is high
  always_ff @(posedge clk) begin
    src_ready <= rst_n & (!rst_q | ({1'b0, level} + {4'd0, src_ready} - {4'd0, pop} < 5'd8));
  end

  // Source register
  clock_gate u_source_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (source_gclk)
  );

  always_ff @(posedge source_gclk) begin
    source <= entry[head];
  end

  always_ff @(posedge clk) begin
    if (rst_n && rst_q && checks_on && pop) begin
      assert (level != 4'd0)
        else $error("source read from an empty buffer");
    end
  end

endmodule
