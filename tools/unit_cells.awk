# awk -f tools/unit_cells.awk COUNTS NETLIST: cells and area by unit of the first level

# area of each cell kind, from the counts of gatesyn
FNR == NR {
  if ($3 ~ /^sky130_/ && $1 > 0) area[$3] = $2 / $1
  next
}

# instances of library cells
$1 in area {
  name = $2
  sub(/^\\/, "", name)
  unit = index(name, ".") > 1 ? substr(name, 1, index(name, ".") - 1) : "(top)"
  seen[unit] = 1
  if ($1 ~ /^sky130_sram_/) {
    macros[unit]++
  } else {
    cells[unit]++
    cell_area[unit] += area[$1]
  }
}

END {
  printf "%-24s %8s %14s %7s\n", "unit", "cells", "cell_area_um2", "macros"
  for (unit in seen) {
    printf "%-24s %8d %14.1f %7d\n", unit, cells[unit], cell_area[unit], macros[unit] | "sort -k2,2nr"
    total_cells += cells[unit]
    total_area += cell_area[unit]
    total_macros += macros[unit]
  }
  close("sort -k2,2nr")
  printf "%-24s %8d %14.1f %7d\n", "total", total_cells, total_area, total_macros
}
