// ---------------------------------------------------------------------------
// tfa_stream_dump.sv    Link words of the testbench into a file
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// A second top beside the testbench. It reaches the link by hierarchical
// names, so the testbench runs unchanged.
module tfa_stream_dump;

  string path   = "";
  int    handle = 0;
  int    words  = 0;
  int    views  = 0;

  initial begin
    if (!$value$plusargs("stream_file=%s", path))
      $fatal(1, "STREAM DUMP no +stream_file given");
    handle = $fopen(path, "w");
    if (handle == 0)
      $fatal(1, "STREAM DUMP cannot write %s", path);
  end

  // The link is sampled just before each rising edge. A netlist without
  // delays changes its outputs in the time step of the edge, and a plain
  // always block could read those new values.
  clocking link_edge @(posedge tfa_tb.clk_link);
    default input #1step;
    input valid = tfa_tb.link_valid;
    input ready = tfa_tb.link_ready;
    input first = tfa_tb.link_first;
    input last  = tfa_tb.link_last;
    input data  = tfa_tb.link_data;
  endclocking

  // One line a word: first, last, data
  always @(link_edge) begin
    if (link_edge.valid === 1'b1 && link_edge.ready === 1'b1 && handle != 0) begin
      $fdisplay(handle, "%b %b %h", link_edge.first, link_edge.last, link_edge.data);
      words++;
      if (link_edge.first === 1'b1)
        views++;
    end
  end

  final begin
    if (handle != 0)
      $fclose(handle);
    $display("STREAM DUMP %0d words, %0d views at %0.1f ns into %s", words, views, $realtime,
             path);
  end

endmodule
