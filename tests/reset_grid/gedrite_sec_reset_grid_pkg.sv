package gedrite_sec_reset_grid_pkg;

  localparam int GRID_WORDS = 1024;
  localparam int MESSAGE_LIMIT = 20;

  typedef enum int {
    FAULT_PIN,
    FAULT_ACCESS,
    FAULT_WRITE,
    FAULT_APPLIED,
    FAULT_FINAL,
    FAULT_RUN
  } fault_kind_t;

  typedef struct {
    int          key;
    logic [63:0] data;
    bit          reached;
    bit          at_reset;
    int          writes;
    int          epoch;
  } grid_write_t;

  // pin watch
  bit     armed;
  bit     in_test_mode;
  longint pin_changes;
  longint pin_changes_at_edge;
  longint changes_by_pin[string];
  longint between_by_pin[string];

  // macro accesses
  longint accesses_checked;
  longint accesses_by_kind[string];

  // faults
  int     faults[6];
  int     fault_total;
  string  first_fault;

  // grid writes in stream order, found by their data, which the stimulus keeps unique
  grid_write_t sent[$];
  int          sent_by_data[logic [63:0]];
  int          last_written[GRID_WORDS] = '{default: -1};
  int          earlier_written[GRID_WORDS] = '{default: -1};
  int          last_reached[GRID_WORDS] = '{default: -1};
  longint      macro_writes;
  longint      reached_count;

  function automatic void fault(fault_kind_t kind, string message);
    faults[kind]++;
    fault_total++;
    if (fault_total == 1)
      first_fault = message;
    if (fault_total <= MESSAGE_LIMIT)
      $error("%s", message);
  endfunction

  function automatic string key_name(int key);
    return $sformatf("subfield %0d word %0d", key / 4, key % 4);
  endfunction

  function automatic string macro_group(string macro);
    for (int i = 0; i + 6 <= macro.len(); i++)
      if (macro.substr(i, i + 5) == "u_grid")
        return "grid";
    return "queue";
  endfunction

  // pins
  function automatic void pin_change(string macro, string pin, realtime now, bit at_edge);
    string group;
    if (!armed || in_test_mode)
      return;
    group = {macro_group(macro), " ", pin};
    pin_changes++;
    changes_by_pin[group]++;
    if (at_edge)
      pin_changes_at_edge++;
    else begin
      between_by_pin[group]++;
      fault(FAULT_PIN, $sformatf("%s %s changed at %0.3f ns, between rising edges of clk", macro, pin, now));
    end
  endfunction

  // A grid macro's one port reads or writes at each enabled edge. The queue macros write on port A and
  // read on port B only. A write-through and an enabled edge without an operation both break these rules.
  function automatic void macro_access(string macro, string port, bit write, bit read, realtime now);
    string group;
    string operation;
    bit    allowed;
    if (!armed)
      return;
    group = macro_group(macro);
    if (write && read)
      operation = "write-through";
    else if (write)
      operation = "write";
    else if (read)
      operation = "read";
    else
      operation = "no operation";
    accesses_checked++;
    accesses_by_kind[{group, " ", port, " ", operation}]++;

    if (group == "grid")
      allowed = write != read;
    else if (port == "A")
      allowed = write && !read;
    else
      allowed = read && !write;
    if (!allowed)
      fault(FAULT_ACCESS, $sformatf("%s port %s enabled at %0.3f ns with WEN %0b and REN %0b, %s", macro, port, now,
                                    write, read, {"which is ", operation == "no operation" ? "" : "a ", operation}));
  endfunction

  // stream
  function automatic bit data_taken(logic [63:0] data);
    return sent_by_data.exists(data);
  endfunction

  // the epoch counts the resets before the write was taken at the port
  function automatic void grid_write_sent(int key, logic [63:0] data, int epoch);
    grid_write_t entry;
    entry.key = key;
    entry.data = data;
    entry.reached = 1'b0;
    entry.at_reset = 1'b0;
    entry.writes = 0;
    entry.epoch = epoch;
    sent_by_data[data] = sent.size();
    sent.push_back(entry);
  endfunction

  function automatic int find_write(int key, logic [63:0] data);
    int index;
    if (!sent_by_data.exists(data))
      return -1;
    index = sent_by_data[data];
    return (sent[index].key == key) ? index : -1;
  endfunction

  // the record that the queue applies at this edge
  function automatic void access_point(int key, logic [63:0] data, realtime now);
    int index;
    index = find_write(key, data);
    if (index < 0) begin
      fault(FAULT_APPLIED, $sformatf("grid write at the access point at %0.3f ns that was never sent: %s data %h",
                                     now, key_name(key), data));
      return;
    end
    if (sent[index].reached)
      fault(FAULT_APPLIED, $sformatf("grid write %0d at the access point again at %0.3f ns", index, now));
    sent[index].reached = 1'b1;
    reached_count++;
    if (index > last_reached[key])
      last_reached[key] = index;
  endfunction

  function automatic void reset_at_access_point(int key, logic [63:0] data);
    int index;
    index = find_write(key, data);
    if (index >= 0)
      sent[index].at_reset = 1'b1;
  endfunction

  // a write seen at the macro pins at a rising edge
  function automatic void macro_write(int word, int address, logic [63:0] data, realtime now);
    int key;
    int index;
    if (!armed)
      return;
    macro_writes++;
    key = address * 4 + word;
    index = find_write(key, data);
    if (index < 0) begin
      fault(FAULT_WRITE, $sformatf("grid macro %0d wrote address %0d at %0.3f ns with data %h, which no grid write %s",
                                   word, address, now, data, {"sent to ", key_name(key)}));
      return;
    end
    if (index <= last_written[key])
      fault(FAULT_WRITE, $sformatf("grid macro %0d wrote grid write %0d to %s at %0.3f ns after grid write %0d",
                                   word, index, key_name(key), now, last_written[key]));
    else begin
      earlier_written[key] = last_written[key];
      last_written[key] = index;
    end
    sent[index].writes++;
  endfunction

  // Every write that the queue applied at an edge must have reached the macro exactly once, and no other
  // write may reach it. Records pass the access point in stream order, so a write that was not applied
  // although a later one taken between the same two resets was has been skipped.
  function automatic void check_applied();
    int reached_epoch = -1;
    for (int index = sent.size() - 1; index >= 0; index--) begin
      if (sent[index].reached && sent[index].writes != 1)
        fault(FAULT_APPLIED, $sformatf("grid write %0d to %s was applied at the access point and written %0d times",
                                       index, key_name(sent[index].key), sent[index].writes));
      if (!sent[index].reached && sent[index].writes != 0)
        fault(FAULT_APPLIED, $sformatf("grid write %0d to %s was written without being applied at the access point",
                                       index, key_name(sent[index].key)));
      if (sent[index].reached)
        reached_epoch = sent[index].epoch;
      else if (sent[index].epoch == reached_epoch)
        fault(FAULT_APPLIED, $sformatf("grid write %0d to %s never reached the access point, but a later one did",
                                       index, key_name(sent[index].key)));
    end
  endfunction

  function automatic int count_at_reset(bit written);
    int count = 0;
    foreach (sent[index])
      if (sent[index].at_reset && (!written || sent[index].writes != 0))
        count++;
    return count;
  endfunction

  // The last write that the queue applied sets the oldest value that the word may hold, and a newer one is
  // allowed only if it sat at the access point when a reset fell, since the interface leaves that write open.
  function automatic bit check_word(int key, logic [63:0] value);
    int index;
    if (last_reached[key] < 0)
      return 1'b0;
    index = find_write(key, value);
    if (index < 0)
      fault(FAULT_FINAL, $sformatf("%s holds %h, which no grid write sent to it", key_name(key), value));
    else if (index < last_reached[key])
      fault(FAULT_FINAL, $sformatf("%s holds grid write %0d, older than grid write %0d that reached the access point",
                                   key_name(key), index, last_reached[key]));
    else if (!sent[index].reached && !sent[index].at_reset)
      fault(FAULT_FINAL, $sformatf("%s holds grid write %0d, which never reached the access point",
                                   key_name(key), index));
    else if (index != last_written[key])
      fault(FAULT_FINAL, $sformatf("%s holds grid write %0d, but the last write at its macro pins was %0d",
                                   key_name(key), index, last_written[key]));
    return 1'b1;
  endfunction

endpackage
