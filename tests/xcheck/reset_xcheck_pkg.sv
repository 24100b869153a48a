// ============================================================================
// reset_xcheck_pkg.sv : unknown-value tally shared by the reset benches
// ============================================================================

package reset_xcheck_pkg;

  class xcheck_tally;
    string names [$];
    int    checked [$];
    int    unknown [$];
    int    first_unknown [$];

    function int add(string name);
      names.push_back(name);
      checked.push_back(0);
      unknown.push_back(0);
      first_unknown.push_back(-1);
      return names.size() - 1;
    endfunction

    function void note(int number, bit is_unknown, int cycle);
      checked[number]++;
      if (is_unknown) begin
        if (unknown[number] == 0) begin
          first_unknown[number] = cycle;
          $display("xcheck %s: unknown in cycle %0d after its reset, at %0t", names[number], cycle, $realtime);
        end
        unknown[number]++;
      end
    endfunction

    // Every signal must have been sampled at least once, or its check
    // counts as failed.
    function int report();
      int failed = 0;
      for (int i = 0; i < names.size(); i++) begin
        $display("xcheck %s: %0d cycles checked, %0d unknown, first unknown in cycle %0d",
                 names[i], checked[i], unknown[i], first_unknown[i]);
        if (unknown[i] != 0 || checked[i] == 0) begin
          failed++;
        end
      end
      return failed;
    endfunction
  endclass

endpackage
