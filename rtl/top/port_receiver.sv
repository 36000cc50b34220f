module port_receiver #(
  parameter bit CONFIG_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  rx_data,
  input  logic        rx_frame,

  output logic        fifo_write_enable,
  output logic [8:0]  fifo_write_address,
  output logic [15:0] fifo_write_data,
  output logic [9:0]  write_gray,
  input  logic [9:0]  read_gray,

  output logic        notice_toggle,
  output logic [8:0]  notice_address,
  input  logic        notice_acknowledge,

  input  logic        reset_request,
  output logic        reset_acknowledge,

  output logic [7:0]  dropped_gray,

  output logic        config_write,
  output logic [47:0] config_frame,
  input  logic        config_full
);

  logic [7:0]  lane_data;
  logic        lane_frame;

  logic        frame_active;
  logic [2:0]  frame_position;
  logic        frame_start;
  logic [2:0]  beat;
  logic        beat_valid;

  logic        frame_open;
  logic        frame_config;
  logic        frame_accepted;
  logic        frame_dropping;
  logic [7:0]  high_byte;
  logic [15:0] word;
  logic [31:0] config_words;
  logic        high_byte_clk;
  logic        config_high_clk;
  logic        config_low_clk;
  logic        config_frame_clk;
  logic        fifo_write_load;
  logic        fifo_write_clk;

  logic [9:0]  read_gray_sync;
  logic [9:0]  read_pointer;
  logic        notice_acknowledge_sync;
  logic        reset_request_sync;
  logic        reset_hold;
  logic        notice_busy;

  logic [9:0]  commit_pointer;
  logic [9:0]  publish_pointer;
  logic [9:0]  publish_limit;
  logic [9:0]  notice_pointer;
  logic [9:0]  used_words;
  logic        room;
  logic        drop_seen;
  logic        drop_now;
  logic        commit_now;
  logic [7:0]  dropped_count;
  logic [7:0]  dropped_next;

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // lane flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data  <= '0;
      lane_frame <= 1'b0;
    end else begin
      lane_data  <= rx_data;
      lane_frame <= rx_frame;
    end
  end

  // frame alignment
  // the frame lane on beat 1 gives the frame type, so only beats 2 to 5 restart a frame
  assign frame_start = lane_frame && !(frame_active && frame_position == 3'd1);
  assign beat_valid  = frame_start || frame_active;
  assign beat        = frame_start ? 3'd0 : frame_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active   <= 1'b0;
      frame_position <= 3'd0;
    end else if (beat_valid) begin
      frame_active   <= beat != 3'd5;
      frame_position <= beat + 3'd1;
    end
  end

  assign word = {high_byte, lane_data};

  clock_gate u_gate_high_byte (
    .clk         (clk),
    .enable      (beat_valid && !beat[0]),
    .test_enable (scan_en),
    .gated_clk   (high_byte_clk)
  );

  always_ff @(posedge high_byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_byte <= '0;
    end else begin
      high_byte <= lane_data;
    end
  end

  // crossings from the core side
  bit_synchronizer #(
    .WIDTH (10)
  ) u_read_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  bit_synchronizer u_notice_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (notice_acknowledge),
    .q     (notice_acknowledge_sync)
  );

  bit_synchronizer u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_request),
    .q     (reset_request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= gray_to_binary(read_gray_sync);
    end
  end

  // port soft reset
  assign notice_busy = notice_toggle != notice_acknowledge_sync;

  soft_reset_responder u_reset_handshake (
    .clk                (clk),
    .rst_n              (rst_n),
    .request_sync       (reset_request_sync),
    .quiet              (!notice_busy),
    .near_pointer_clear (read_gray_sync == '0),
    .hold               (reset_hold),
    .acknowledge        (reset_acknowledge)
  );

  // frame state
  assign used_words = commit_pointer - read_pointer;
  assign room       = used_words <= 10'd509;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open     <= 1'b0;
      frame_config   <= 1'b0;
      frame_accepted <= 1'b0;
      frame_dropping <= 1'b0;
    end else if (reset_hold) begin
      frame_open     <= 1'b0;
      frame_accepted <= 1'b0;
      frame_dropping <= 1'b0;
      if (beat_valid && beat == 3'd1) begin
        frame_config <= lane_frame;
      end
    end else if (beat_valid) begin
      if (beat == 3'd0) begin
        frame_open     <= 1'b1;
        frame_accepted <= 1'b0;
        frame_dropping <= 1'b0;
      end
      if (beat == 3'd1) begin
        frame_config   <= lane_frame;
        frame_accepted <= frame_open && !lane_frame && room;
        frame_dropping <= frame_open && (lane_frame ? !CONFIG_PORT : !room);
      end
    end
  end

  // configuration words
  clock_gate u_gate_config_high (
    .clk         (clk),
    .enable      (beat_valid && beat == 3'd1),
    .test_enable (scan_en),
    .gated_clk   (config_high_clk)
  );

  always_ff @(posedge config_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_words[31:16] <= '0;
    end else begin
      config_words[31:16] <= word;
    end
  end

  clock_gate u_gate_config_low (
    .clk         (clk),
    .enable      (beat_valid && beat == 3'd3),
    .test_enable (scan_en),
    .gated_clk   (config_low_clk)
  );

  always_ff @(posedge config_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_words[15:0] <= '0;
    end else begin
      config_words[15:0] <= word;
    end
  end

  // port A takes configuration frames even while its event path is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
    end else begin
      config_write <= CONFIG_PORT && beat_valid && beat == 3'd5 && frame_config && !config_full;
    end
  end

  clock_gate u_gate_config_frame (
    .clk         (clk),
    .enable      (beat_valid && beat == 3'd5),
    .test_enable (scan_en),
    .gated_clk   (config_frame_clk)
  );

  always_ff @(posedge config_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_frame <= '0;
    end else begin
      config_frame <= {config_words, word};
    end
  end

  // event words into the SRAM
  assign fifo_write_load = beat_valid && beat[0] && !reset_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_enable <= 1'b0;
    end else if (!fifo_write_load) begin
      fifo_write_enable <= 1'b0;
    end else if (beat == 3'd1) begin
      fifo_write_enable <= frame_open && !lane_frame && room;
    end else begin
      fifo_write_enable <= frame_accepted;
    end
  end

  clock_gate u_gate_fifo_write (
    .clk         (clk),
    .enable      (fifo_write_load),
    .test_enable (scan_en),
    .gated_clk   (fifo_write_clk)
  );

  always_ff @(posedge fifo_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_address <= '0;
      fifo_write_data    <= '0;
    end else begin
      if (beat == 3'd1) begin
        fifo_write_address <= commit_pointer[8:0];
      end else begin
        fifo_write_address <= commit_pointer[8:0] + {7'd0, beat[2:1]};
      end
      fifo_write_data <= word;
    end
  end

  // commit, drops and drop notice
  assign commit_now = beat_valid && beat == 3'd5 && frame_accepted && !reset_hold;
  assign drop_now   = beat_valid && beat == 3'd5 && !reset_hold
                      && (frame_dropping || (CONFIG_PORT && frame_config && frame_open && config_full));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pointer <= '0;
      drop_seen      <= 1'b0;
      notice_toggle  <= 1'b0;
      notice_address <= '0;
      notice_pointer <= '0;
    end else if (reset_hold) begin
      commit_pointer <= '0;
      drop_seen      <= 1'b0;
    end else begin
      if (commit_now) begin
        commit_pointer <= commit_pointer + 10'd3;
        if (drop_seen) begin
          notice_toggle  <= !notice_toggle;
          notice_address <= commit_pointer[8:0];
          notice_pointer <= commit_pointer;
          drop_seen      <= 1'b0;
        end
      end
      // drops while a notice is in flight are merged into it
      if (drop_now && !notice_busy) begin
        drop_seen <= 1'b1;
      end
    end
  end

  // the flagged event stays unpublished until the core side has taken its notice
  assign publish_limit = notice_busy ? notice_pointer : commit_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish_pointer <= '0;
      write_gray      <= '0;
    end else if (reset_hold) begin
      publish_pointer <= '0;
      write_gray      <= '0;
    end else if (publish_pointer != publish_limit) begin
      publish_pointer <= publish_pointer + 10'd1;
      write_gray      <= (publish_pointer + 10'd1) ^ ((publish_pointer + 10'd1) >> 1);
    end
  end

  // dropped-frame counter, cleared by the chip reset alone
  assign dropped_next = dropped_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
      dropped_gray  <= '0;
    end else if (drop_now) begin
      dropped_count <= dropped_next;
      dropped_gray  <= dropped_next ^ (dropped_next >> 1);
    end
  end

endmodule
