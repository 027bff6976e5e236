// Result unit: the four-slot result queue in SRAM and the res_ output buffer.
module hoolock_result
  import hoolock_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_last,

  output logic        slot_available,
  input  logic        slot_take,

  output logic        ram_wr_en,
  output logic [6:0]  ram_wr_addr,
  output logic [63:0] ram_wr_data,
  output logic        ram_rd_en,
  output logic [6:0]  ram_rd_addr,
  input  logic [63:0] ram_rd_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last
);

  // A read is issued only while the words already read fit in the buffer ahead of the output skid, so the
  // two-cycle read never stalls. Three words cover it.
  localparam int DEPTH = 3;

  // SLOTS
  // The last word's departure is registered first, so res_ready feeds no counter.
  logic [2:0] slots_used_q;
  logic [2:0] slots_used_next;
  logic       leaving_q;

  assign slots_used_next = slots_used_q + 3'(slot_take) - 3'(leaving_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_used_q <= '0;
      slot_available <= 1'b0;
      leaving_q <= 1'b0;
    end else begin
      leaving_q <= res_valid && res_ready && res_last;
      slots_used_q <= slots_used_next;
      slot_available <= (slots_used_next < 3'(RESULT_SLOTS));
    end
  end

  // WRITE SIDE
  // Writes come one a cycle from the compare unit and always win the port.
  logic [1:0] write_slot_q;
  logic [4:0] write_word_q;

  assign ram_wr_en = wr_valid;
  assign ram_wr_addr = {write_slot_q, write_word_q};
  assign ram_wr_data = wr_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= '0;
      write_word_q <= '0;
    end else if (wr_valid) begin
      write_word_q <= wr_last ? 5'd0 : write_word_q + 5'd1;
      if (wr_last) begin
        write_slot_q <= write_slot_q + 2'd1;
      end
    end
  end

  // READ SIDE
  logic [2:0] written_q;                       // slots complete and not yet fully read
  logic [1:0] read_slot_q;
  logic [4:0] read_word_q;
  logic [1:0] pending_q;                       // words read and not yet in the output skid
  logic       read_last;
  logic [1:0] read_pipe_q;
  logic [1:0] read_last_q;
  logic       skid_valid;
  logic       skid_ready;
  logic [64:0] skid_data;
  logic       skid_take;

  assign read_last = (read_word_q == 5'(RESULT_WORDS - 1));
  assign ram_rd_en = !wr_valid && written_q != 3'd0 && pending_q < 2'(DEPTH);
  assign ram_rd_addr = {read_slot_q, read_word_q};
  assign skid_take = skid_valid && skid_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= '0;
      read_slot_q <= '0;
      read_word_q <= '0;
      pending_q <= '0;
      read_pipe_q <= '0;
      read_last_q <= '0;
    end else begin
      written_q <= written_q + 3'(wr_valid && wr_last) - 3'(ram_rd_en && read_last);
      if (ram_rd_en) begin
        read_word_q <= read_last ? 5'd0 : read_word_q + 5'd1;
        if (read_last) begin
          read_slot_q <= read_slot_q + 2'd1;
        end
      end
      pending_q <= pending_q + 2'(ram_rd_en) - 2'(skid_take);
      read_pipe_q <= {read_pipe_q[0], ram_rd_en};
      read_last_q <= {read_last_q[0], ram_rd_en && read_last};
    end
  end

  // READ BUFFER
  // Words wait here only while the output skid holds back, and pass straight through otherwise.
  logic [64:0] held_q [DEPTH];                 // res_last, then the word
  logic [1:0]  held_count_q;
  logic [1:0]  held_write_q;
  logic [1:0]  held_read_q;
  logic        arriving;
  logic [64:0] arrival;
  logic        from_held;
  logic        hold;

  assign arriving = read_pipe_q[1];
  assign arrival = {read_last_q[1], ram_rd_data};
  assign from_held = (held_count_q != 2'd0);
  assign skid_valid = from_held || arriving;
  always_comb begin
    skid_data = arrival;
    for (int i = 0; i < DEPTH; i++) begin
      if (from_held && held_read_q == 2'(i)) begin
        skid_data = held_q[i];
      end
    end
  end
  assign hold = arriving && (from_held || !skid_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count_q <= '0;
      held_write_q <= '0;
      held_read_q <= '0;
    end else begin
      held_count_q <= held_count_q + 2'(hold) - 2'(skid_take && from_held);
      if (hold) begin
        held_write_q <= (held_write_q == 2'(DEPTH - 1)) ? 2'd0 : held_write_q + 2'd1;
      end
      if (skid_take && from_held) begin
        held_read_q <= (held_read_q == 2'(DEPTH - 1)) ? 2'd0 : held_read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      held_q[held_write_q] <= arrival;
    end
  end

  // OUTPUT
  hoolock_skid #(
    .WIDTH      (65),
    .RESET_MASK (65'h1_0000_0000_0000_0000)
  ) u_out_skid (
    .clk     (clk),
    .rst     (rst),
    .s_valid (skid_valid),
    .s_ready (skid_ready),
    .s_data  (skid_data),
    .m_valid (res_valid),
    .m_ready (res_ready),
    .m_data  ({res_last, res_data})
  );

  // CHECKS
  // The checks start once the reset has been held for four cycles, since a random start can give a short reset
  // pulse before the real one arrives.
  logic [2:0] reset_cycles = '0;
  logic       armed;

  always_ff @(posedge clk) begin
    if (!armed) begin
      reset_cycles <= rst ? reset_cycles + 3'd1 : '0;
    end
  end

  assign armed = reset_cycles == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst && armed) begin
      assert (!(slot_take && slots_used_q == 3'(RESULT_SLOTS)))
        else $error("result slot taken with none free");
      assert (!(hold && held_count_q == 2'(DEPTH)))
        else $error("result read buffer overflow");
    end
  end

endmodule
