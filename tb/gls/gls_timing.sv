`timescale 1ns / 1ps

package gls_timing;

  typedef struct {
    string clock;
    int low;
    int high;
    real minimum;
    real maximum;
  } port_delay_t;

  real periods[string];
  real arrivals[string];
  real band_early[string];
  real band_late[string];
  port_delay_t inputs[string][$];
  port_delay_t outputs[string][$];
  bit loaded = 0;

  function automatic void fatal(string text);
    $fatal(1, "gls timing: %s", text);
  endfunction

  // reads the rows of one mode from the file named by +gls_timing
  function automatic void load(string mode);
    string path;
    string line;
    string kind;
    string row_mode;
    string name;
    string clock;
    int low;
    int high;
    real first;
    real second;
    int fd;
    int rows = 0;
    port_delay_t delay;

    if (loaded)
      return;
    if (!$value$plusargs("gls_timing=%s", path))
      fatal("no +gls_timing=FILE");
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("%s can't be read", path));
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      if ($sscanf(line, "%s %s %s %d %d %s %f %f", kind, row_mode, name, low, high, clock, first, second) != 8)
        fatal($sformatf("%s: row not read: %s", path, line));
      if (row_mode != mode)
        continue;
      rows++;
      delay = '{clock, low, high, first, second};
      case (kind)
        "clock": begin
          periods[name] = first;
          arrivals[name] = second;
        end
        "band": begin
          band_early[name] = first;
          band_late[name] = second;
        end
        "input": inputs[name].push_back(delay);
        "output": outputs[name].push_back(delay);
        default: fatal($sformatf("%s: unknown row kind %s", path, kind));
      endcase
    end
    $fclose(fd);
    if (rows == 0)
      fatal($sformatf("%s has no rows of mode %s", path, mode));
    loaded = 1;
  endfunction

  function automatic real period(string clock);
    if (!periods.exists(clock))
      fatal($sformatf("no period of %s", clock));
    return periods[clock];
  endfunction

  function automatic real arrival(string clock);
    if (!arrivals.exists(clock))
      fatal($sformatf("no mean arrival of %s", clock));
    return arrivals[clock];
  endfunction

  function automatic real early(string clock);
    if (!band_early.exists(clock))
      fatal($sformatf("no arrival band of %s", clock));
    return band_early[clock];
  endfunction

  function automatic real late(string clock);
    if (!band_late.exists(clock))
      fatal($sformatf("no arrival band of %s", clock));
    return band_late[clock];
  endfunction

  function automatic port_delay_t find(port_delay_t rows[string][$], string port, int index, string kind);
    port_delay_t list[$];
    if (rows.exists(port))
      list = rows[port];
    foreach (list[i])
      if (index >= list[i].low && index <= list[i].high)
        return list[i];
    fatal($sformatf("no %s delay of %s[%0d]", kind, port, index));
    return list[0];
  endfunction

  function automatic port_delay_t input_delay(string port, int index = 0);
    return find(inputs, port, index, "input");
  endfunction

  function automatic port_delay_t output_delay(string port, int index = 0);
    return find(outputs, port, index, "output");
  endfunction

  // the delay that a corner times: the maximum at the slow corner, the minimum at the fast one
  function automatic real side(port_delay_t delay, bit slow);
    return slow ? delay.maximum : delay.minimum;
  endfunction

  function automatic bit slow_corner();
    string corner;
    if (!$value$plusargs("gls_corner=%s", corner))
      fatal("no +gls_corner=slow|fast");
    if (corner != "slow" && corner != "fast")
      fatal($sformatf("unknown corner %s", corner));
    return corner == "slow";
  endfunction

endpackage
