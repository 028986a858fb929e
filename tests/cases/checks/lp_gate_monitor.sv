// ============================================================================
// lp_gate_monitor.sv : top of the map-gate check of revision LP
// ============================================================================

// Runs the locked testbench and counts, in the region merger, the cases that
// the map and search gates must meet: decisions by kind, unions whose child
// lies in another bank than the root, decisions in the cycle of a row-end
// commit or a clear, and the gates' openings. The exactness itself is the
// RTL's own assertions, which fire inside the bench.
module lp_gate_monitor;

  sifaka_rpe_tb bench ();

  int unsigned decisions_new;
  int unsigned decisions_keep;
  int unsigned unions;
  int unsigned unions_across_banks;
  int unsigned decisions_at_row_end_commit;
  int unsigned decisions_at_clear;
  int unsigned row_end_commits;
  int unsigned clears;
  int unsigned search_openings;
  int unsigned cycles;

  always @(posedge bench.dut.u_region_merge.clk) begin
    if (bench.dut.u_region_merge.rst_n && !bench.dut.u_region_merge.scan_en) begin
      cycles++;
      if (bench.dut.u_region_merge.stage_valid[4]) begin
        if (bench.dut.u_region_merge.decided_new)  decisions_new++;
        if (bench.dut.u_region_merge.decided_keep) decisions_keep++;
        if (bench.dut.u_region_merge.decided_union) begin
          unions++;
          if (bench.dut.u_region_merge.decided_child[7:4] != bench.dut.u_region_merge.decided_root[7:4])
            unions_across_banks++;
        end
        if (bench.dut.u_region_merge.row_end_commit) decisions_at_row_end_commit++;
        if (bench.dut.u_region_merge.map_clear)      decisions_at_clear++;
      end
      if (bench.dut.u_region_merge.row_end_commit) row_end_commits++;
      if (bench.dut.u_region_merge.map_clear)      clears++;
      if (bench.dut.u_region_merge.search_open)    search_openings++;
    end
  end

  final begin
    $display("GATE COUNT cycles %0d", cycles);
    $display("GATE COUNT decisions_new %0d", decisions_new);
    $display("GATE COUNT decisions_keep %0d", decisions_keep);
    $display("GATE COUNT unions %0d", unions);
    $display("GATE COUNT unions_across_banks %0d", unions_across_banks);
    $display("GATE COUNT row_end_commits %0d", row_end_commits);
    $display("GATE COUNT clears %0d", clears);
    $display("GATE COUNT decisions_at_row_end_commit %0d", decisions_at_row_end_commit);
    $display("GATE COUNT decisions_at_clear %0d", decisions_at_clear);
    $display("GATE COUNT search_openings %0d", search_openings);
  end

endmodule
