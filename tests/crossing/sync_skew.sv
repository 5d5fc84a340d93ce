// Synchronizer with a selectable extra cycle, in place of sync_2ff for the skew test

// instances by path, and which of them are late
package sync_skew;
  string names[$];
  bit late[64];

  function automatic int enroll(input string name);
    names.push_back(name);
    return names.size() - 1;
  endfunction

  function automatic void make_late(input int first, input int second);
    foreach (late[index])
      late[index] = index == first || index == second;
  endfunction
endpackage

// The design's synchronizer (sync_2ff_rtl, the RTL file renamed by run.sh)
// sees its input one clock later when its instance is late, as when the
// first stage resolves a cycle late.
module sync_2ff (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  int index;
  logic held;

  initial index = sync_skew::enroll($sformatf("%m"));

  always_ff @(posedge clk)
    held <= d;

  sync_2ff_rtl u_design (
    .clk   (clk),
    .reset (reset),
    .d     (sync_skew::late[index] ? held : d),
    .q     (q)
  );

endmodule
