class case_params;
  string folder;
  longint values[string];
  bit found;

  function new(string run_name);
    folder = {"tests/cases/", run_name};
    found = 0;
  endfunction

  function void load();
    int fd;
    int fields;
    string line;
    string key;
    longint value;

    fd = $fopen({folder, "/params.txt"}, "r");
    if (fd == 0)
      return;
    found = 1;
    while ($fgets(line, fd) > 0) begin
      key = "";
      fields = $sscanf(line, "%s %d", key, value);
      if (fields != 2)
        continue;
      if (key.len() == 0 || key.getc(0) == "#" || key.getc(0) == "/")
        continue;
      values[key] = value;
    end
    $fclose(fd);
  endfunction

  function bit has(string key);
    return values.exists(key);
  endfunction

  function longint get(string key, longint fallback = 0);
    if (values.exists(key))
      return values[key];
    return fallback;
  endfunction

  function string path(string file);
    return {folder, "/", file};
  endfunction
endclass
