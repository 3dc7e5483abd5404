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

  // a flattened netlist escapes and prefixes the names of its instances, so escapes and the spaces
  // that end them are dropped, and each dot-separated part of the text need only appear in order
  function automatic bit path_contains(input string path, input string text);
    string plain;
    string part;
    int from;
    int found;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    end
    if (text.len() == 0)
      return 1'b0;
    from = 0;
    part = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ".") begin
        found = -1;
        for (int j = from; j + part.len() <= plain.len() && found < 0; j++) begin
          if (plain.substr(j, j + part.len() - 1) == part)
            found = j;
        end
        if (found < 0)
          return 1'b0;
        from = found + part.len();
        part = "";
      end
      else
        part = {part, text.substr(i, i)};
    end
    return 1'b1;
  endfunction

endpackage
