module record_packer #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  port,

  input  logic        in_valid,
  input  logic        in_nocontext,
  input  logic        in_dropped,
  input  logic [15:0] in_mask,
  input  logic [41:0] in_context,

  output logic [2:0]  free,

  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_taken_sample,
  output logic [3:0]  nocontext_count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // failing pins
  logic [3:0]  low_pin;
  logic [3:0]  high_pin;
  logic [15:0] low_bit;
  logic [15:0] high_bit;
  logic        two_pins;
  logic        many_pins;

  always_comb begin
    low_pin = '0;
    high_pin = '0;
    for (int i = 15; i >= 0; i--) begin
      if (in_mask[i]) begin
        low_pin = 4'(i);
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (in_mask[i]) begin
        high_pin = 4'(i);
      end
    end
    low_bit = 16'd1 << low_pin;
    high_bit = 16'd1 << high_pin;
    two_pins = (low_pin != high_pin);
    many_pins = |(in_mask & ~low_bit & ~high_bit);
  end

  // record assembly
  logic [63:0] packed_record;

  always_comb begin
    if (many_pins) begin
      packed_record = {2'd1, port, in_nocontext, in_dropped, in_mask, in_context};
    end else if (two_pins) begin
      packed_record = {2'd0, port, in_nocontext, in_dropped, 3'd0, 1'b1, port, high_pin, port, low_pin, in_context};
    end else begin
      packed_record = {2'd0, port, in_nocontext, in_dropped, 3'd0, 1'b0, 6'd0, port, low_pin, in_context};
    end
  end

  // record queue
  // verilator lint_off MULTIDRIVEN
  logic [63:0]             queue [DEPTH];
  // verilator lint_on MULTIDRIVEN
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   fill;

  // output register, offered every other cycle because the acceptance is only seen through an input register
  logic holding;
  logic offered;
  logic taken;
  logic holding_after;
  logic load_output;
  logic load_direct;
  logic push;
  logic pop;

  assign taken = offered && record_taken_sample;
  assign holding_after = holding && !taken;
  assign load_output = !holding_after && (fill != '0 || in_valid);
  assign load_direct = load_output && fill == '0;
  assign pop = load_output && fill != '0;
  assign push = in_valid && !load_direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic write;
    logic entry_clk;

    assign write = push && write_pointer == POINTER_BITS'(i);

    clock_gate u_gate_queue (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[i] <= '0;
      end else begin
        queue[i] <= packed_record;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      offered <= 1'b0;
      record_valid <= 1'b0;
      nocontext_count <= '0;
    end else begin
      holding <= holding_after || load_output;
      offered <= record_valid;
      record_valid <= (holding_after || load_output) && !record_valid;
      if (taken && record_data[59]) begin
        nocontext_count <= nocontext_count + 4'd1;
      end
    end
  end

  // output data
  logic output_clk;

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // a load that is not direct is a pop
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_data <= '0;
    end else if (load_direct) begin
      record_data <= packed_record;
    end else begin
      record_data <= queue[read_pointer];
    end
  end

  assign free = 3'(DEPTH) - 3'(fill);

endmodule
