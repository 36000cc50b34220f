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

  // entry 0 is the top, so the next address sees it without a pointer mux
  // One gate per entry, enabled by the moves that write it: push writes every entry, pop all but
  // the bottom, and update the top alone.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_next;

    if (i == 0) begin : g_top
      assign entry_enable = push || pop || update;
      assign entry_next   = push ? push_data : pop ? entries[1] : update_data;
    end else if (i < DEPTH - 1) begin : g_inner
      assign entry_enable = push || pop;
      assign entry_next   = push ? entries[i-1] : entries[i+1];
    end else begin : g_bottom
      assign entry_enable = push;
      assign entry_next   = entries[i-1];
    end

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entries[i] <= '0;
      end else begin
        entries[i] <= entry_next;
      end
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
