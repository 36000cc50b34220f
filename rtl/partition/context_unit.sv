module context_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_nocontext,
  input  logic        in_dropped,
  input  logic [31:0] in_cycle,
  input  logic [19:0] in_start,
  input  logic [31:0] in_body,
  input  logic [15:0] in_mask,

  output logic        out_valid,
  output logic        out_nocontext,
  output logic        out_dropped,
  output logic [15:0] out_mask,
  output logic [41:0] out_context
);

  localparam logic [1:0] KIND_VECTORS = 2'd0;
  localparam logic [1:0] KIND_REPEAT = 2'd1;
  localparam logic [1:0] KIND_SCAN = 2'd2;

  logic [19:0] offset;
  logic [1:0]  kind;
  logic [9:0]  iteration;
  logic [19:0] vector_base;
  logic [19:0] vector_address;
  logic [9:0]  index;
  logic [41:0] context_field;

  // the offset within the span needs only its low 20 bits, since the vector address wraps at 2^20 and the
  // repeat and scan index at 1024
  assign offset = in_cycle[19:0] - in_start;
  assign kind = in_body[1:0];
  assign iteration = in_body[11:2];
  assign vector_base = in_body[31:12];

  always_comb begin
    vector_address = vector_base;
    index = 10'd0;
    case (kind)
      KIND_VECTORS: vector_address = vector_base + offset;
      KIND_REPEAT,
      KIND_SCAN: index = offset[9:0];
      default: ;
    endcase
  end

  assign context_field = in_nocontext ? {2'b00, in_cycle, 8'd0}
                                      : {kind, vector_address, iteration, index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_nocontext <= 1'b0;
      out_dropped <= 1'b0;
      out_mask <= '0;
      out_context <= '0;
    end else begin
      out_valid <= in_valid;
      out_nocontext <= in_nocontext;
      out_dropped <= in_dropped;
      out_mask <= in_mask;
      out_context <= context_field;
    end
  end

endmodule
