#!/usr/bin/env bash
# Reads every hand-off view with the open tool that would use it
#   VIEW_NAME=CELL MACROS="SRAM ..." scripts/read_views.sh VIEW_DIR [FLOW_GDS] [FLOW_DEF]
set -uo pipefail

if (($# < 1)) || [[ ! -d $1 ]]; then
  echo "READ VIEWS FAIL: no view folder at '${1:-}'" >&2
  exit 1
fi
if [[ -z ${VIEW_NAME:-} || -z ${MACROS:-} ]]; then
  echo "READ VIEWS FAIL: VIEW_NAME (the views' cell name) and MACROS (the level's SRAMs) must be set" >&2
  exit 1
fi
views=$(realpath "$1")
name=$VIEW_NAME
flow_top=${FLOW_TOP:-aucuba_chip}
read -ra macros <<< "$MACROS"
flow_files=("${@:2}")
flow_gds=
for file in "${flow_files[@]}"; do
  if [[ ! -s $file ]]; then
    echo "READ VIEWS FAIL: no layout file '$file'" >&2
    exit 1
  fi
  [[ $file != *.gds ]] || flow_gds=$file
done
scripts=$(dirname "$(realpath "$0")")
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
sram=${SRAM_DIR:-/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram}
corners=(slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
work=$views/read
rm -rf "$work"
mkdir -p "$work"
summary=$views/read_views.txt
: > "$summary"
failures=0

result() {
  printf '%-34s %s\n' "$1" "$2" | tee -a "$summary"
  [[ $2 == PASS* ]] || failures=$((failures + 1))
}

need() {
  for file in "$@"; do
    [[ -s $views/$file ]] || { echo "missing $file"; return 1; }
  done
}

kit_libs() {
  local corner=$1 io
  case $corner in
    slow_1p08V_125C) io=slow_1p08V_3p0V_125C ;;
    typ_1p20V_25C) io=typ_1p2V_3p3V_25C ;;
    fast_1p32V_m40C) io=fast_1p32V_3p6V_m40C ;;
  esac
  local sram_corner=${corner/m40C/m55C}
  echo "$platform/lib/sg13g2_stdcell_$corner.lib $platform/lib/sg13g2_io_$io.lib"
  for macro in "${macros[@]}"; do
    echo "$sram/lib/${macro}_$sram_corner.lib"
  done
}

# Sign-off files belong to this layout only if the run read this GDS, or
# the flow's GDS or DEF that the views come from
same_layout=no
if [[ -s $views/signoff_report.json && -s $views/$name.gds ]]; then
  same_layout=$(python3 - "$views/signoff_report.json" "$views/$name.gds" "${flow_files[@]}" <<'EOF'
import hashlib, json, sys
inputs = json.load(open(sys.argv[1]))["inputs"].values()
for path in sys.argv[2:]:
    digest = hashlib.sha256()
    with open(path, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() in inputs:
        print("yes")
        break
else:
    print("no")
EOF
)
fi

# A GDS under another name must be the flow's GDS with its structures
# renamed and nothing else changed, or the flow's sign-off does not hold
# for it
if [[ -n $flow_gds ]]; then
  if ! need "$name.gds" > /dev/null; then
    result "GDS against the layout" "FAIL missing"
  elif cmp -s "$flow_gds" "$views/$name.gds"; then
    result "GDS against the layout" "PASS the same file as $flow_gds"
  else
    line=$(python3 "$scripts/rename_view.py" compare "$flow_gds" "$views/$name.gds" --top "$flow_top" --name "$name" \
      2>&1 | tee "$work/gds_compare.log" | grep -E '^(SAME LAYOUT|RENAME FAIL)')
    if [[ $line == SAME* ]]; then
      result "GDS against the layout" "PASS ${line#SAME LAYOUT }"
    else
      result "GDS against the layout" "FAIL ${line:-no verdict, see read/gds_compare.log}"
      same_layout=no
    fi
  fi
fi
echo "sign-off run of this layout: $same_layout"

# Every view names the one cell, and no view of another name is left in
# the folder
cat > "$work/names.py" <<'EOF'
import os, re, sys
views, name, corners = sys.argv[1], sys.argv[2], sys.argv[3:]
expected = {f"{name}.gds", f"{name}.v", f"{name}.lef"} | {f"{name}_{corner}.lib" for corner in corners}
present = {file for file in os.listdir(views) if file.endswith((".gds", ".v", ".lef", ".lib"))}
faults = [f"{file} is not a view of {name}" for file in sorted(present - expected)]
faults += [f"{file} missing" for file in sorted(expected - present)]


def read(file):
    path = os.path.join(views, file)
    return open(path).read() if os.path.isfile(path) else ""


modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", read(f"{name}.v"), re.M)
if modules != [name]:
    faults.append(f"netlist modules {modules[:3]}")
lef = read(f"{name}.lef")
macros = re.findall(r"^\s*MACRO\s+(\S+)", lef, re.M)
foreign = re.findall(r"^\s*FOREIGN\s+(\S+)", lef, re.M)
ends = re.findall(rf"^\s*END\s+{re.escape(name)}\s*$", lef, re.M)
if macros != [name] or foreign != [name] or len(ends) != 1:
    faults.append(f"LEF macros {macros[:3]}, FOREIGN {foreign[:3]}, {len(ends)} END {name}")
for corner in corners:
    text = read(f"{name}_{corner}.lib")
    library = re.findall(r'^\s*library\s*\(\s*"?([^")\s]+)', text, re.M)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)', text, re.M)
    if library != [f"{name}_{corner}"] or cells != [name]:
        faults.append(f"Liberty {corner} library {library[:2]}, cells {cells[:3]}")
if faults:
    print(f"FAIL {'; '.join(faults)}")
else:
    print(f"PASS {name} in every file name, the netlist module, the LEF macro and {len(corners)} Liberty cells")
EOF
line=$(python3 "$work/names.py" "$views" "$name" "${corners[@]}" 2>&1 | tee "$work/names.log" | grep -E '^(PASS|FAIL)')
result "Names" "${line:-FAIL no verdict, see read/names.log}"

# GDS in KLayout
cat > "$work/gds.py" <<'EOF'
import sys
import pya
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    print(f"FAIL top cells {tops}")
    sys.exit(1)
top = layout.top_cell()
box = top.dbbox()
used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
empty = sorted(cell for cell in used if layout.cell(cell).bbox().empty())
if empty:
    print(f"FAIL {len(empty)} placed cells without shapes, e.g. {empty[0]}")
    sys.exit(1)
edge_seal = layout.find_layer(39, 0)
seal = edge_seal is not None and not top.dbbox_per_layer(edge_seal).empty()
flow_names = [cell[len(name) + 1:] if cell.startswith(name + "_") else cell for cell in used]
fill = sorted(cell for cell in flow_names if cell.startswith("FILL_") or cell.endswith("_FILL_CELL"))
if not seal or not fill:
    print(f"FAIL seal ring {'present' if seal else 'missing'}, {len(fill)} fill cells")
    sys.exit(1)
print(f"PASS top {name}, {box.width():.1f} x {box.height():.1f} um, seal ring and {len(fill)} fill cells, "
      f"{layout.layers()} layers, {len(used)} cells placed at the top")
EOF
if need "$name.gds"; then
  line=$(klayout -b -r "$work/gds.py" -rd gds="$views/$name.gds" -rd name="$name" 2>&1 | tee "$work/gds.log" | grep -E '^(PASS|FAIL)')
  result "GDS (KLayout)" "${line:-FAIL no verdict, see read/gds.log}"
else
  result "GDS (KLayout)" "FAIL missing"
fi

# Abstract LEF in OpenROAD, against the netlist's ports
cat > "$work/lef.tcl" <<'EOF'
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $::env(VIEW_NAME)]
if {$master eq "NULL"} {
  puts "FAIL no macro $::env(VIEW_NAME)"
  exit 1
}
set pins [llength [$master getMTerms]]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
if {$pins != $::env(PORTS)} {
  puts "FAIL $pins pins against $::env(PORTS) ports and supplies"
  exit 1
}
puts [format "PASS macro %s %.1f x %.1f um, %d pins" $::env(VIEW_NAME) $width $height $pins]
EOF
if need "$name.lef" "$name.v"; then
  # Signal ports of the netlist plus the four supplies of the pad ring
  ports=$(python3 - "$views/$name.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
count = 0
for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
    bits = 1
    if width:
        high, low = map(int, re.findall(r"\d+", width))
        bits = abs(high - low) + 1
    count += bits * len(names.split(","))
print(count + 4)
EOF
)
  line=$(TECH_LEF=$platform/lef/sg13g2_tech.lef VIEW_LEF=$views/$name.lef PORTS=$ports \
    openroad -exit -no_init -threads 1 "$work/lef.tcl" 2>&1 | tee "$work/lef.log" | grep -E '^(PASS|FAIL)')
  result "LEF (OpenROAD)" "${line:-FAIL no verdict, see read/lef.log}"
else
  result "LEF (OpenROAD)" "FAIL missing"
fi

# Netlist with the kit's Liberty, each SPEF and each mode's SDC in OpenSTA
cat > "$work/netlist.tcl" <<'EOF'
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(VIEW_NAME)
puts "LINKED [llength [get_cells *]] cells"
read_spef $::env(SPEF)

# A driver may go without parasitics only on a wireless net: a port, a pad's
# pad pin beside its bond pad, or an output that drives nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unexpected 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string first / $name] < 0 || [string match */pad $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 0} {
    puts "UNANNOTATED $name"
    incr unexpected
  }
}
set count ?
regexp {Found ([0-9]+) unannotated} $annotation -> count
puts "ANNOTATION $count drivers without parasitics, $unexpected of them on wired nets"
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "SLACK setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"
EOF
# The chip's timing model in OpenSTA, as a cell in a one-instance top
cat > "$work/model.tcl" <<'EOF'
read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design views_top
create_clock -name sys_clk -period 24.999 [get_ports sys_clk]
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_output_delay 0 -clock sys_clk [get_ports out_data*]
report_checks -to [get_ports {out_data[0]}] -path_delay max -format full -digits 3
EOF
python3 - "$views/$name.v" "$work/wrapper.v" "$name" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
declarations = []
connections = []
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
    for name in names.split(","):
        name = name.strip()
        declarations.append(f"  {direction} {width or ''}{name};")
        connections.append(f".{name}({name})")
ports = ", ".join(connection[1:connection.index("(")] for connection in connections)
with open(sys.argv[2], "w") as wrapper:
    wrapper.write(f"module views_top ({ports});\n" + "\n".join(declarations)
                  + f"\n  {sys.argv[3]} u_chip ({', '.join(connections)});\nendmodule\n")
EOF

declare -A clock_to_out
for corner in "${corners[@]}"; do
  for mode in func shift; do
    log=$work/netlist_${corner}_$mode.log
    if ! need "$name.v" "$corner.spef" "$mode.sdc" > "$log"; then
      result "netlist $corner $mode" "FAIL $(paste -sd ' ' "$log")"
      continue
    fi
    LIBS=$(kit_libs "$corner" | tr '\n' ' ') NETLIST=$views/$name.v SPEF=$views/$corner.spef \
      SDC=$views/$mode.sdc timeout 1800 sta -no_init -no_splash -exit "$work/netlist.tcl" > "$log" 2>&1
    status=$?
    errors=$(grep -cE '^Error' "$log")
    sdc_missing=$(grep -cE "$mode\.sdc.*not found" "$log")
    slack=$(grep '^SLACK' "$log" | cut -d' ' -f2-)
    if ((status != 0 || errors > 0 || sdc_missing > 0)) || [[ -z $slack ]]; then
      result "netlist + SDC $corner $mode" "FAIL exit $status, $errors errors, $sdc_missing SDC objects not found"
    else
      result "netlist + SDC $corner $mode" "PASS reads, $slack ns"
    fi
    [[ $mode == func ]] || continue
    # Antenna diodes are in the layout's SPEF but not in the logical netlist
    spef_missing=$(grep -E '\.spef.*not found' "$log" | grep -cv 'ANTENNA_')
    annotation=$(grep '^ANNOTATION' "$log" | cut -d' ' -f2-)
    wired=$(grep -oE '[0-9]+ of them on wired nets' <<< "$annotation" | cut -d' ' -f1)
    if [[ $same_layout != yes ]]; then
      result "SPEF $corner" "FAIL sign-off run of another layout, $spef_missing names not found, $annotation"
    elif ((spef_missing > 0)) || [[ ${wired:-x} != 0 ]]; then
      result "SPEF $corner" "FAIL $spef_missing names not found, ${annotation:-no annotation report}"
    else
      result "SPEF $corner" "PASS $annotation"
    fi
  done

  model=${name}_$corner.lib
  if need "$model" > /dev/null; then
    MODEL=$views/$model WRAPPER=$work/wrapper.v \
      timeout 600 sta -no_init -no_splash -exit "$work/model.tcl" > "$work/model_$corner.log" 2>&1
    status=$?
    arrival=$(awk '/data arrival time/ { print $1; exit }' "$work/model_$corner.log")
    if ((status != 0)) || grep -qE '^Error' "$work/model_$corner.log" || [[ -z $arrival ]]; then
      result "Liberty $corner (OpenSTA)" "FAIL see read/model_$corner.log"
    elif [[ $same_layout != yes ]]; then
      result "Liberty $corner (OpenSTA)" "FAIL reads, clock to out_data[0] $arrival ns, but from another layout's SPEF"
    else
      result "Liberty $corner (OpenSTA)" "PASS clock to out_data[0] $arrival ns"
    fi
    clock_to_out[$corner]=${arrival:-0}
  else
    result "Liberty $corner (OpenSTA)" "FAIL missing"
  fi
done

# Each corner's model written alone must order slow > typ > fast
order=$(awk -v slow="${clock_to_out[slow_1p08V_125C]:-0}" -v typ="${clock_to_out[typ_1p20V_25C]:-0}" \
  -v fast="${clock_to_out[fast_1p32V_m40C]:-0}" 'BEGIN { print (slow > typ && typ > fast && fast > 0) ? "yes" : "no" }')
if [[ $order == yes ]]; then
  result "Liberty corners in order" "PASS clock to out_data[0] slow ${clock_to_out[slow_1p08V_125C]}, typ ${clock_to_out[typ_1p20V_25C]}, fast ${clock_to_out[fast_1p32V_m40C]} ns"
else
  result "Liberty corners in order" "FAIL slow ${clock_to_out[slow_1p08V_125C]:-none}, typ ${clock_to_out[typ_1p20V_25C]:-none}, fast ${clock_to_out[fast_1p32V_m40C]:-none} ns"
fi

# IR maps of both rails
for rail in VDD VSS; do
  if need "ir/$rail.voltage.csv" ir/virus_activity.tcl > /dev/null; then
    line=$(python3 - "$views/ir/$rail.voltage.csv" "$rail" <<'EOF'
import csv, sys
path, rail = sys.argv[1:]
volts = [float(row["Voltage"]) for row in csv.DictReader(open(path))]
drop = max(volts) - min(volts)
print(f"{len(volts)} points, worst {1000 * drop:.2f} mV {'drop' if rail == 'VDD' else 'rise'}")
EOF
)
    if [[ $same_layout == yes ]]; then
      result "IR map $rail" "PASS $line"
    else
      result "IR map $rail" "FAIL sign-off run of another layout ($line)"
    fi
  else
    result "IR map $rail" "FAIL missing"
  fi
done

echo "READ VIEWS: $failures failed" | tee -a "$summary"
((failures == 0))
