// Counts the core clock cycles and the enabled cycles of each memory in a window of the run.

module pimb_memory_duty #(
  parameter string MEMORY = "u_ram"
) (
  input logic core_clk,
  input logic enable
);

  timeunit 1ns;
  timeprecision 1ps;

  real    from_ns;
  real    to_ns;
  longint cycles;
  longint enabled;
  string  path;

  // The memory sits beside the probe in the wrapper
  function automatic string memory_path(string probe);
    int last = probe.len() - 1;
    while (last > 0 && probe[last] != ".")
      last--;
    return {probe.substr(0, last), MEMORY};
  endfunction

  // WINDOW
  initial begin
    cycles = 0;
    enabled = 0;
    path = memory_path($sformatf("%m"));
    if (!$value$plusargs("duty_from_ns=%f", from_ns) || !$value$plusargs("duty_to_ns=%f", to_ns))
      $fatal(1, "memory duty: +duty_from_ns and +duty_to_ns are required");
  end

  // COUNTS
  always @(posedge core_clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
      if (enable === 1'b1)
        enabled++;
      else if (enable !== 1'b0)
        $error("memory duty: enable of %s is unknown at %0.3f ns", path, $realtime);
    end
  end

  final
    $display("duty %s %0d %0d", path, enabled, cycles);

endmodule

bind pimb_table_ram pimb_memory_duty u_duty (
  .core_clk (pimb.core_clk),
  .enable   (enable)
);

bind pimb_delay_ram pimb_memory_duty u_duty (
  .core_clk (pimb.core_clk),
  .enable   (enable)
);
