module flow_stack #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic             pop,
  input  logic             update,
  input  logic [WIDTH-1:0] push_data,
  input  logic [WIDTH-1:0] update_data,
  output logic [WIDTH-1:0] top,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0]       entries [DEPTH];
  logic [$clog2(DEPTH):0] depth;
  logic                   entries_load;
  logic                   entries_clk;

  // entries gate
  assign entries_load = push || pop || update;

  clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (entries_load),
    .test_enable (scan_en),
    .gated_clk   (entries_clk)
  );

  always_ff @(posedge entries_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entries[i] <= '0;
      end
    end else if (push) begin
      entries[0] <= push_data;
      for (int i = 1; i < DEPTH; i++) begin
        entries[i] <= entries[i-1];
      end
    end else if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        entries[i] <= entries[i+1];
      end
    end else begin
      entries[0] <= update_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= '0;
    end else if (clear) begin
      depth <= '0;
    end else if (push) begin
      depth <= depth + 1'b1;
    end else if (pop) begin
      depth <= depth - 1'b1;
    end
  end

  assign top   = entries[0];
  assign empty = depth == '0;
  assign full  = depth == DEPTH[$clog2(DEPTH):0];

endmodule
