module record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        write_reserve,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  output logic        write_room,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        scan_en,
  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_take,
  input  logic        link_idle,
  output logic        link_reset
);

  logic [9:0]  write_pointer;
  logic [9:0]  reserve_pointer;
  logic [9:0]  reserve_next;
  logic [9:0]  write_gray;
  logic [9:0]  read_gray_sync;
  logic [9:0]  read_pointer_seen;
  logic        write_hold;
  logic        reset_request;
  logic        reset_acknowledge_sync;

  logic [9:0]  read_pointer;
  logic [9:0]  read_pointer_next;
  logic [9:0]  read_gray;
  logic [9:0]  write_gray_sync;
  logic        reset_request_sync;
  logic        read_hold;
  logic        reset_acknowledge;
  logic        fetch;
  logic        fetch_pending;
  logic [63:0] read_data;
  logic        record_load;
  logic        record_clk;

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // record memory, upper and lower halves
  sram_2p_512x32 u_sram_high (
    .write_clk     (clk),
    .write_enable  (write_enable && !write_hold),
    .write_address (write_pointer[8:0]),
    .write_data    (write_data[63:32]),
    .read_clk      (read_clk),
    .read_enable   (fetch),
    .read_address  (read_pointer[8:0]),
    .read_data     (read_data[63:32])
  );

  sram_2p_512x32 u_sram_low (
    .write_clk     (clk),
    .write_enable  (write_enable && !write_hold),
    .write_address (write_pointer[8:0]),
    .write_data    (write_data[31:0]),
    .read_clk      (read_clk),
    .read_enable   (fetch),
    .read_address  (read_pointer[8:0]),
    .read_data     (read_data[31:0])
  );

  // write side, core clock
  bit_synchronizer #(
    .WIDTH (10)
  ) u_read_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  bit_synchronizer u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_acknowledge),
    .q     (reset_acknowledge_sync)
  );

  soft_reset_requester u_write_handshake (
    .clk               (clk),
    .rst_n             (rst_n),
    .soft_reset        (soft_reset),
    .acknowledge_sync  (reset_acknowledge_sync),
    .far_pointer_clear (read_gray_sync == '0),
    .hold              (write_hold),
    .request           (reset_request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_seen <= '0;
    end else begin
      read_pointer_seen <= gray_to_binary(read_gray_sync);
    end
  end

  // the reserve pointer counts records granted by the arbiter, one cycle ahead of the write
  assign reserve_next = reserve_pointer + {9'd0, write_reserve};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_pointer <= '0;
      write_pointer   <= '0;
      write_gray      <= '0;
      write_room      <= 1'b0;
    end else if (write_hold) begin
      reserve_pointer <= '0;
      write_pointer   <= '0;
      write_gray      <= '0;
      write_room      <= 1'b0;
    end else begin
      reserve_pointer <= reserve_next;
      if (write_enable) begin
        write_pointer <= write_pointer + 10'd1;
      end
      write_gray <= write_pointer ^ (write_pointer >> 1);
      write_room <= reserve_next - read_pointer_seen != 10'd512;
    end
  end

  // read side, capture clock
  bit_synchronizer #(
    .WIDTH (10)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  bit_synchronizer u_request_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (reset_request),
    .q     (reset_request_sync)
  );

  // the link reset waits for a record boundary
  soft_reset_responder u_read_handshake (
    .clk                (read_clk),
    .rst_n              (read_rst_n),
    .request_sync       (reset_request_sync),
    .quiet              (link_idle),
    .near_pointer_clear (write_gray_sync == '0),
    .hold               (read_hold),
    .acknowledge        (reset_acknowledge)
  );

  assign link_reset        = read_hold;
  assign read_pointer_next = read_pointer + 10'd1;
  assign fetch             = !read_hold && read_gray != write_gray_sync && !fetch_pending
                             && (!record_valid || record_take);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer  <= '0;
      read_gray     <= '0;
      fetch_pending <= 1'b0;
      record_valid  <= 1'b0;
    end else if (read_hold) begin
      read_pointer  <= '0;
      read_gray     <= '0;
      fetch_pending <= 1'b0;
      record_valid  <= 1'b0;
    end else begin
      fetch_pending <= fetch;
      if (fetch) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (fetch_pending) begin
        record_valid <= 1'b1;
      end else if (record_take) begin
        record_valid <= 1'b0;
      end
    end
  end

  // read register, loaded on fetch_pending because the SRAM output comes a cycle after the fetch
  assign record_load = fetch_pending && !read_hold;

  clock_gate u_gate_record_data (
    .clk         (read_clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      record_data <= '0;
    end else begin
      record_data <= read_data;
    end
  end

endmodule
