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
  // Each model then enters the fault it took in `holder`, keyed by its path.
  fault_t faults [$];
  int     generation = 0;
  int     holder [string];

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
    holder.delete();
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
    holder.delete();
    generation++;
  endfunction

  function automatic void disarm();
    faults.delete();
    holder.delete();
    generation++;
  endfunction

  // ---------------------------------------------------------------------------
  // Lookup from a model
  // ---------------------------------------------------------------------------
  // Netlists name a macro in many ways: an escaped flat name ending in a
  // blank, '/' or '.' separators, and prefixes added by flattening (for
  // example "u_u_table" inside the lane). Paths are therefore compared as
  // sequences of hierarchy tokens, with every leading "u_" removed and
  // indices kept as tokens of their own.
  function automatic void split_path(string path, output string tokens [$]);
    string token;
    byte   character;
    tokens.delete();
    token = "";
    for (int i = 0; i <= path.len(); i++) begin
      character = i < path.len() ? path[i] : " ";
      if (character inside {".", "/", "[", "]", "\\", " "}) begin
        while (token.len() >= 2 && token.substr(0, 1) == "u_") token = token.substr(2, token.len() - 1);
        if (token.len() != 0) tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(character)};
      end
    end
  endfunction

  function automatic bit path_ends_with(string path, string tail);
    string path_tokens [$];
    string tail_tokens [$];
    int offset;
    split_path(path, path_tokens);
    split_path(tail, tail_tokens);
    if (tail_tokens.size() == 0 || tail_tokens.size() > path_tokens.size()) return 1'b0;
    offset = path_tokens.size() - tail_tokens.size();
    foreach (tail_tokens[t]) begin
      if (path_tokens[offset + t] != tail_tokens[t]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int find(string path);
    foreach (faults[f]) begin
      if (path_ends_with(path, faults[f].memory)) return f;
    end
    return -1;
  endfunction

  function automatic void take(string path, int found);
    if (found >= 0) holder[path] = found;
    else if (holder.exists(path)) holder.delete(path);
  endfunction

  // ---------------------------------------------------------------------------
  // Check from the bench
  // ---------------------------------------------------------------------------
  // Every armed fault must be held by exactly one model, or a renamed macro
  // would let a run pass without its fault. Call it only after every memory
  // has been clocked since the last change, for example after a BIST run.
  function automatic string unclaimed();
    int    count [];
    string text;
    count = new[faults.size()];
    foreach (holder[path]) begin
      if (holder[path] >= 0 && holder[path] < faults.size()) count[holder[path]]++;
    end
    text = "";
    foreach (faults[f]) begin
      if (count[f] != 1) text = {text, $sformatf(" %s (%0d models)", faults[f].memory, count[f])};
    end
    return text;
  endfunction

endpackage
