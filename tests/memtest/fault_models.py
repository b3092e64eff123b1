#!/usr/bin/env python3
import argparse
import os
import re

CORES = {
    "1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

# name: macro type, instance, fault (stuck address, bit, value) or (aliased address, address it reaches)
FAULTS = {
    "grid_stuck0": ("1P", "g_word[2].", ("stuck", 0x5A, 37, 0)),
    "grid_stuck1": ("1P", "g_word[0].", ("stuck", 0xC3, 50, 1)),
    "grid_alias": ("1P", "g_word[3].", ("alias", 0x92, 0x12)),
    "queue_stuck0": ("2P", "g_bank[1].", ("stuck", 0x133, 9, 0)),
    "queue_stuck1": ("2P", "g_bank[2].", ("stuck", 0x0A7, 21, 1)),
    "queue_alias": ("2P", "g_bank[0].", ("alias", 0x140, 0x040)),
}

STORE = re.compile(r"^(\s*)((?:memory|mem_arr)\[(\w+)\]|dr_r|dr_a_r|dr_b_r)(\s*<=\s*)(.*);\s*$")
ROW = re.compile(r"\b(memory|mem_arr)\[(\w+)\]")


# Every instance of the macro type shares the copy, so the fault is limited to the instance whose hierarchical
# name holds the given text, and the copy says where it acts at time 0.
def fault_text(name, instance, fault):
    kind = fault[0]
    if kind == "stuck":
        _, address, bit, value = fault
        row = "    return address;"
        cell = (f"    fault_cell = data;\n"
                f"    if (fault_here && address == {address})\n"
                f"      fault_cell[{bit}] = 1'b{value};")
    else:
        _, address, target = fault
        row = f"    return (fault_here && address == {address}) ? {target} : address;"
        cell = "    fault_cell = data;"
    return f"""
  bit fault_here;

  initial begin
    string path;
    path = $sformatf("%m");
    fault_here = 0;
    for (int i = 0; i + {len(instance)} <= path.len(); i++)
      if (path.substr(i, i + {len(instance) - 1}) == "{instance}")
        fault_here = 1;
    if (fault_here)
      $display("MEMTEST FAULT {name} in %s", path);
  end

  function automatic [P_ADDR_WIDTH-1:0] fault_row(input [P_ADDR_WIDTH-1:0] address);
{row}
  endfunction

  function automatic [P_DATA_WIDTH-1:0] fault_cell(input [P_ADDR_WIDTH-1:0] address,
                                                   input [P_DATA_WIDTH-1:0] data);
{cell}
  endfunction

"""


def faulty_copy(text, name, instance, fault):
    lines = []
    stores = 0
    inserted = False
    for line in text.splitlines():
        if not inserted and re.match(r"\s*always\s*@", line):
            lines.append(fault_text(name, instance, fault))
            inserted = True
        found = STORE.match(line)
        if found:
            indent, target, _, assign, value = found.groups()
            address = ROW.search(line).group(2)
            target = ROW.sub(r"\1[fault_row(\2)]", target)
            value = ROW.sub(r"\1[fault_row(\2)]", value)
            line = f"{indent}{target}{assign}fault_cell({address}, {value});"
            stores += 1
        lines.append(line)

    # every write and every read of the array must have been rewritten
    if not inserted or stores < 3 or ROW.search("\n".join(lines).replace("[fault_row(", "")):
        raise SystemExit(f"{name}: the kit's model no longer has the expected array accesses")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write copies of the kit's SRAM models with one fault each")
    parser.add_argument("kit", help="the kit's SRAM Verilog folder")
    parser.add_argument("out", help="folder that receives one folder per fault")
    parser.add_argument("faults", nargs="*", default=sorted(FAULTS))
    args = parser.parse_args()
    for name in args.faults:
        macro, instance, fault = FAULTS[name]
        with open(os.path.join(args.kit, CORES[macro])) as source:
            text = source.read()
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        core = os.path.splitext(CORES[macro])[0] + ".sv"
        with open(os.path.join(folder, core), "w") as out:
            out.write(faulty_copy(text, name, instance, fault))
        with open(os.path.join(folder, "models.f"), "w") as out:
            for other in sorted(CORES.values()):
                path = os.path.join(folder, core) if other == CORES[macro] else os.path.join(args.kit, other)
                out.write(os.path.abspath(path) + "\n")
        if fault[0] == "stuck":
            text = f"bit {fault[2]} of address 0x{fault[1]:03x} stuck at {fault[3]}"
        else:
            text = f"address 0x{fault[1]:03x} reaches the row of 0x{fault[2]:03x}"
        print(f"{name}: {instance.rstrip('.')} ({macro} macro), {text}")


if __name__ == "__main__":
    main()
