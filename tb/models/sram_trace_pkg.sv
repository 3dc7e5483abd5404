package sram_trace_pkg;

  // the ram models log every write here, stamped in the time unit of the compile
  // a testbench may watch write_count or pop writes to see when a word reached a macro
  typedef struct {
    string       path;
    int unsigned address;
    realtime     stamp;
  } write_t;

  write_t      writes[$];
  int unsigned write_count = 0;

  function automatic void note_write(input string path, input int unsigned address);
    write_t entry;
    entry.path = path;
    entry.address = address;
    entry.stamp = $realtime;
    writes.push_back(entry);
    write_count++;
  endfunction

  // a flattened netlist escapes the names of its instances, so escapes and the spaces that end them
  // are dropped before the match
  function automatic bit path_contains(input string path, input string text);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    end
    if (text.len() == 0 || text.len() > plain.len())
      return 1'b0;
    for (int i = 0; i <= plain.len() - text.len(); i++) begin
      if (plain.substr(i, i + text.len() - 1) == text)
        return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
