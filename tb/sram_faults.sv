// Planted faults and access counts of the register-file model
package sram_faults;

  string path_of [$];
  int unsigned writes_of [$];
  int unsigned reads_of [$];
  bit armed [$];
  bit read_side = 1'b0;
  int unsigned fault_address = 77;
  int unsigned fault_bit = 37;
  string first_pattern = "";
  bit plusargs_read = 1'b0;

  // Simulators print an escaped instance name with or without its backslash and
  // trailing space, so both are dropped before matching
  function automatic string plain(input string path);
    string result = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ") result = $sformatf("%s%c", result, path[index]);
    return result;
  endfunction

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0) return 1'b0;
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void read_plusargs();
    string side;
    if (plusargs_read) return;
    plusargs_read = 1'b1;
    void'($value$plusargs("sram_fault=%s", first_pattern));
    void'($value$plusargs("sram_fault_address=%d", fault_address));
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));
    if ($value$plusargs("sram_fault_side=%s", side)) begin
      if (side != "write" && side != "read") $error("+sram_fault_side is write or read, not %s", side);
      read_side = side == "read";
    end
    if (fault_address > 127 || fault_bit > 63) $error("SRAM fault at word %0d bit %0d is outside 128x64", fault_address, fault_bit);
  endfunction

  // Each model instance registers once and keeps the number it gets
  function automatic int attach(input string path);
    read_plusargs();
    path_of.push_back(plain(path));
    writes_of.push_back(0);
    reads_of.push_back(0);
    armed.push_back(contains(plain(path), first_pattern));
    return path_of.size() - 1;
  endfunction

  function automatic logic [63:0] flipped(input int number, input bit read_port, input logic [6:0] address);
    if (number < 0 || !armed[number] || read_port != read_side || 32'(address) != fault_address) return '0;
    return 64'd1 << fault_bit;
  endfunction

  function automatic void count(input int number, input bit read_port);
    if (number < 0) return;
    if (read_port) reads_of[number]++;
    else writes_of[number]++;
  endfunction

  // Arms every instance whose path contains pattern and disarms the others
  function automatic int plant(input string pattern, input bit on_read);
    int hits = 0;
    read_side = on_read;
    foreach (path_of[number]) begin
      armed[number] = contains(path_of[number], pattern);
      hits += armed[number];
    end
    return hits;
  endfunction

  function automatic void clear();
    foreach (armed[number]) armed[number] = 1'b0;
  endfunction

  function automatic int instances();
    return path_of.size();
  endfunction

  function automatic void report();
    string side = "write";
    if (read_side) side = "read";
    foreach (path_of[number]) begin
      string fault = "";
      if (armed[number]) fault = $sformatf(", %s fault at word %0d bit %0d", side, fault_address, fault_bit);
      $display("SRAM %s: %0d writes, %0d reads%s", path_of[number], writes_of[number], reads_of[number], fault);
    end
  endfunction

endpackage
