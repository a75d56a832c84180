// Top for the layout throughput check: runs one layout case and times the frame bytes accepted
`timescale 1ns/1ps

module layout_throughput;

  lassen_psr_tb bench ();

  // The GHASH digit width of the block under test is set per build (GHASH_DIGIT_BITS, read by
  // the bench), and the run reports the one it has.

  // The first +skip_frames frames fill the FIFO at the full stream rate, so the window opens at
  // the last beat of the last of them and closes at the last beat of the stream.
  int skip_frames = 8;
  longint unsigned frames = 0;
  longint unsigned bytes_total = 0;
  longint unsigned frame_length = 0;
  longint unsigned first_length = 0;
  longint unsigned other_lengths = 0;
  realtime frame_end_ns[$];
  longint unsigned bytes_at_end[$];

  // accepted beats
  always @(posedge bench.clk_sw) begin
    if (bench.s_axis_tvalid && bench.s_axis_tready) begin
      bytes_total += $countones(bench.s_axis_tkeep);
      frame_length += $countones(bench.s_axis_tkeep);
      if (bench.s_axis_tlast) begin
        if (frames == 0) begin
          first_length = frame_length;
        end else if (frame_length != first_length) begin
          other_lengths++;
        end
        frame_end_ns.push_back($realtime);
        bytes_at_end.push_back(bytes_total);
        frames++;
        frame_length = 0;
      end
    end
  end

  function automatic real rate_gbps(int first, int last);
    return 8.0 * real'(bytes_at_end[last] - bytes_at_end[first]) / (frame_end_ns[last] - frame_end_ns[first]);
  endfunction

  initial begin
    void'($value$plusargs("skip_frames=%d", skip_frames));
  end

  final begin
    int first;
    int last;
    int middle;
    $display("THROUGHPUT ghash_digit_bits %0d", bench.dut.GHASH_DIGIT_BITS);
    first = skip_frames - 1;
    last = int'(frames) - 1;
    if (skip_frames < 1 || last - first < 4) begin
      $display("THROUGHPUT FAIL: %0d frames, too few for a window after %0d", frames, skip_frames);
    end else begin
      middle = first + (last - first) / 2;
      $display("THROUGHPUT frames %0d frame_bytes %0d other_lengths %0d window_frames %0d window_ns %0.3f gbps %0.4f halves %0.4f %0.4f",
               frames, first_length, other_lengths, last - first, frame_end_ns[last] - frame_end_ns[first],
               rate_gbps(first, last), rate_gbps(first, middle), rate_gbps(middle, last));
    end
  end

endmodule
