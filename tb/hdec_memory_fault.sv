// =============================================================================
// hdec_memory_fault.sv : memory faults that the bench arms
// =============================================================================

package hdec_memory_fault;

  // ---------------------------------------------------------------------------
  // Fault kinds
  // ---------------------------------------------------------------------------
  localparam int KIND_STUCK    = 1;
  localparam int KIND_COUPLING = 2;

  // Stuck: bit `bit_index` of word `word` reads as `value`. Coupling: a write
  // that takes that bit of word `aggressor` from 1 to 0 sets it in `word`.
  typedef struct {
    string memory;
    int    kind;
    int    word;
    int    bit_index;
    bit    value;
    int    aggressor;
  } fault_t;

  // Models compare `generation` at every edge and look for their own fault
  // only when it has moved, so the string match stays out of the clock loop.
  fault_t faults [$];
  int     generation = 0;

  // ---------------------------------------------------------------------------
  // Arming
  // ---------------------------------------------------------------------------
  // `memory` is the end of the macro's instance path below the design, for
  // example "u_lane1.u_table.g_bank[2].u_sram.u_mem".
  function automatic void arm_stuck(string memory, int word, int bit_index, bit value);
    fault_t fault;
    fault.memory    = memory;
    fault.kind      = KIND_STUCK;
    fault.word      = word;
    fault.bit_index = bit_index;
    fault.value     = value;
    fault.aggressor = -1;
    faults.push_back(fault);
    generation++;
  endfunction

  function automatic void arm_coupling(string memory, int aggressor, int victim, int bit_index);
    fault_t fault;
    fault.memory    = memory;
    fault.kind      = KIND_COUPLING;
    fault.word      = victim;
    fault.bit_index = bit_index;
    fault.value     = 1'b1;
    fault.aggressor = aggressor;
    faults.push_back(fault);
    generation++;
  endfunction

  function automatic void disarm();
    faults.delete();
    generation++;
  endfunction

  // ---------------------------------------------------------------------------
  // Lookup from a model
  // ---------------------------------------------------------------------------
  // Netlists keep flattened names as escaped identifiers, which %m prints
  // without the backslash, so a plain suffix compare serves RTL and gates.
  function automatic bit path_ends_with(string path, string tail);
    if (tail.len() == 0 || tail.len() > path.len()) return 1'b0;
    if (path.substr(path.len() - tail.len(), path.len() - 1) != tail) return 1'b0;
    return tail.len() == path.len() || path[path.len() - tail.len() - 1] == ".";
  endfunction

  function automatic int find(string path);
    foreach (faults[f]) begin
      if (path_ends_with(path, faults[f].memory)) return f;
    end
    return -1;
  endfunction

endpackage
