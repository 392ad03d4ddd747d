// Segment output stream
//
// Segment words are collected from the lanes' fitters one a cycle, in round-robin order, into a
// four-word queue that feeds the m_seg output register. A frame trailer joins the queue once the
// last half of a frame has been walked and every fitter has handed over its words, so no segment
// passes it, and the walk engine starts a new half only while output_idle is high. The walk engine
// is frozen whenever a fitter has an event in progress and no room for the segment it may close,
// so the fitters' own queues never overflow whatever m_seg_tready does.
module segment_output
  import truss_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_en,
  input  logic [LANES-1:0]    seg_valid,
  output logic [LANES-1:0]    seg_ready,
  input  logic [64*LANES-1:0] seg_word,
  input  logic [LANES-1:0]    fitter_busy,
  input  logic [LANES-1:0]    fitter_full_soon,
  input  logic                half_done,
  input  logic [19:0]         half_done_pixels,
  input  logic [27:0]         half_done_cycles,
  input  logic                half_done_last,
  input  logic                half_done_cut,
  output logic                freeze,
  output logic                output_idle,
  output logic [63:0]         m_seg_tdata,
  output logic                m_seg_tvalid,
  input  logic                m_seg_tready,
  output logic                m_seg_tlast
);

  localparam int DEPTH = 4;

  // Queue entries hold the word's bits 50:0 and a trailer flag
  logic [51:0] queue_word [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic        queue_room;
  logic        push;
  logic        pop;
  logic [51:0] push_word;

  assign queue_room = queue_count != 3'(DEPTH);

  // Frame counts
  // After reset the trailer is already pending with the cut bit set, so the zero trailer goes first.
  logic [19:0] frame_pixels;
  logic [27:0] frame_cycles;
  logic        frame_cut;
  logic        trailer_pending;
  logic        trailer_push;
  logic        fitters_idle;

  assign fitters_idle = fitter_busy == '0;
  assign trailer_push = trailer_pending && fitters_idle && queue_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pixels <= 20'd0;
      frame_cycles <= 28'd0;
      frame_cut <= 1'b1;
      trailer_pending <= 1'b1;
    end else if (trailer_push) begin
      frame_pixels <= 20'd0;
      frame_cycles <= 28'd0;
      frame_cut <= 1'b0;
      trailer_pending <= 1'b0;
    end else if (half_done) begin
      frame_pixels <= frame_pixels + half_done_pixels;
      frame_cycles <= frame_cycles + half_done_cycles;
      frame_cut <= frame_cut || half_done_cut;
      trailer_pending <= half_done_last;
    end
  end

  // Lane selection
  // The pointer moves past each lane that is served, so every lane waits at most LANES - 1 words.
  logic [LANES-1:0] pointer;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] masked;
  logic [LANES-1:0] masked_first;
  logic [LANES-1:0] plain_first;
  logic [50:0]      selected;
  logic             accept;

  assign masked = seg_valid & ~(pointer - LANES'(1));
  assign masked_first = masked & (~masked + LANES'(1));
  assign plain_first = seg_valid & (~seg_valid + LANES'(1));
  assign grant = masked != '0 ? masked_first : plain_first;
  assign accept = queue_room && !trailer_push;
  assign seg_ready = accept ? grant : '0;

  always_comb begin
    selected = '0;
    for (int i = 0; i < LANES; i++) begin
      selected = selected | (grant[i] ? seg_word[64*i +: 51] : 51'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= LANES'(1);
    end else if (accept && seg_valid != '0) begin
      pointer <= {grant[LANES-2:0], grant[LANES-1]};
    end
  end

  // Queue
  assign push = trailer_push || (accept && seg_valid != '0);
  assign push_word = trailer_push ? {1'b1, 2'b00, frame_cut, frame_cycles, frame_pixels} : {1'b0, selected};
  assign pop = queue_count != 3'd0 && (!m_seg_tvalid || m_seg_tready) && !mbist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_word[i] <= '0;
      end
    end else begin
      if (push) begin
        queue_word[write_pointer] <= push_word;
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // Output register
  logic [50:0] out_payload;
  logic [1:0]  out_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_seg_tvalid <= 1'b0;
      out_payload <= '0;
      out_kind <= 2'b00;
    end else if (pop) begin
      m_seg_tvalid <= 1'b1;
      out_payload <= queue_word[read_pointer][50:0];
      out_kind <= queue_word[read_pointer][51] ? 2'b10 : 2'b01;
    end else if (m_seg_tready) begin
      m_seg_tvalid <= 1'b0;
    end
  end

  assign m_seg_tdata = {out_kind, 11'd0, out_payload};
  assign m_seg_tlast = out_kind[1];

  // Walk engine handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze <= 1'b0;
      output_idle <= 1'b0;
    end else begin
      freeze <= fitter_full_soon != '0;
      output_idle <= fitters_idle && !(trailer_pending && !trailer_push) && !(half_done && half_done_last);
    end
  end

endmodule
