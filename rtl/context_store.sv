// Above-row contexts of the eight stream slots in two 2048x39 macros.
// Each diagonal reads one entry into the prefetch register for the next block in row 0 and writes one
// from a decision in row 7. A read takes the port and a write waits in its buffer until the next free cycle.
module context_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_q,
  input  logic          scan_en,
  input  logic          checks_on,

  input  logic          read_req,
  input  logic [11:0]   read_addr,
  input  logic          read_take,
  output logic          read_valid,
  output logic          above_skip,
  output logic [27:0]   above_vector,
  output logic [3:0]    above_ref_idx,

  input  logic          write_req,
  input  logic [2:0]    write_stream,
  input  logic [8:0]    write_column,
  input  logic          write_skip,
  input  logic [27:0]   write_vector,
  input  logic [3:0]    write_ref_idx,
  input  logic [1:0]    write_cost
);

  logic          read_macro;
  logic          read_landing;
  logic          read_settled;
  logic          store_valid;
  logic          store_macro;
  logic [10:0]   store_addr;
  logic [38:0]   store_word;
  logic          write_go;
  logic [1:0]    ce;
  logic [38:0]   rdata [2];
  logic [32:0]   landed;
  logic          store_gclk;
  logic          prefetch_gclk;

  assign write_go = store_valid & !read_req;

  // Context macros
  for (genvar m = 0; m < 2; m++) begin : g_mem
    assign ce[m] = ((read_req & (read_addr[11] == m[0])) | (write_go & (store_macro == m[0]))) & !scan_en;

    sram_2048x39 u_mem (
      .clk   (clk),
      .ce    (ce[m]),
      .we    (!read_req),
      .addr  (read_req ? read_addr[10:0] : store_addr),
      .wdata (store_word),
      .rdata (rdata[m])
    );
  end

  // Write buffer
  clock_gate u_store_gate (
    .clk     (clk),
    .enable  (write_req),
    .scan_en (scan_en),
    .gclk    (store_gclk)
  );

  always_ff @(posedge store_gclk) begin
    store_macro <= write_stream[2];
    store_addr <= {write_stream[1:0], write_column};
    store_word <= {write_skip, {2{write_vector[13]}}, write_vector[13:0], {2{write_vector[27]}}, write_vector[27:14],
                   write_ref_idx, write_cost};
  end

  // We catch the macro output in the cycle after the read, the only cycle in which it holds the word.
  // The word is reported a cycle later still, once the predictor's preparation stage has taken it.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      store_valid <= 1'b0;
      read_landing <= 1'b0;
      read_settled <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      store_valid <= write_req | (store_valid & !write_go);
      read_landing <= read_req;
      read_settled <= read_landing;
      read_valid <= read_settled | (read_valid & !read_take);
    end
  end

  always_ff @(posedge clk) begin
    if (read_req) begin
      read_macro <= read_addr[11];
    end
  end

  clock_gate u_prefetch_gate (
    .clk     (clk),
    .enable  (read_landing),
    .scan_en (scan_en),
    .gclk    (prefetch_gclk)
  );

  always_ff @(posedge prefetch_gclk) begin
    landed <= {rdata[read_macro][38], rdata[read_macro][19:6], rdata[read_macro][35:22], rdata[read_macro][5:2]};
  end

  always_ff @(posedge clk) begin
    if (rst_n && rst_q && checks_on && write_req) begin
      assert (!store_valid || write_go)
        else $error("context write buffer overrun");
    end
  end

  assign above_skip = landed[32];
  assign above_vector = landed[31:4];
  assign above_ref_idx = landed[3:0];

endmodule
