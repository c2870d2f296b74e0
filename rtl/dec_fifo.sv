// Decision buffer, eight beats behind the output register
module dec_fifo (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_q,
  input  logic            scan_en,
  input  logic            checks_on,

  input  logic            push,
  input  logic [63:0]     push_data,

  output logic            dec_valid,
  output logic [63:0]     dec_data,
  input  logic            dec_ready,

  output logic            pop_q
);

  // Packed, so that synthesis and sign-off's reading of the RTL name its registers alike
  logic [7:0][63:0] entry;
  logic [2:0]     head;
  logic [2:0]     tail;
  logic [3:0]     count;
  logic [3:0]     count_kept;
  logic [3:0]     count_taken;
  logic           pop;
  logic           entry_gclk;
  logic           out_gclk;

  // dec_ready moves the next decision into the output register in the cycle it is seen. It arrives late,
  // so it only picks between the two next counts.
  assign pop = (count != 4'd0) & (!dec_valid | dec_ready);
  assign count_kept = count + {3'd0, push};
  assign count_taken = count_kept - 4'd1;

  clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    entry[tail] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      pop_q <= 1'b0;
    end else begin
      head <= head + {2'd0, pop};
      tail <= tail + {2'd0, push};
      count <= pop ? count_taken : count_kept;
      pop_q <= pop;
    end
  end

  // Output register
  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    dec_data <= entry[head];
  end

  always_ff @(posedge clk) begin
    dec_valid <= rst_n & rst_q & ((count != 4'd0) | (dec_valid & !dec_ready));
  end

  always_ff @(posedge clk) begin
    if (rst_n && rst_q && checks_on && push) begin
      assert (count != 4'd8 || pop)
        else $error("decision buffer overflow");
    end
  end

endmodule
