# -----------------------------------------------------------------------------
# synth.tcl : flat synthesis for speed at the slow corner
# -----------------------------------------------------------------------------
yosys -import

set platform $::env(PLATFORM_DIR)
set libs     $::env(LIB_DIR)
set out      $::env(OUT_DIR)

# =============================================================================
# Libraries
# =============================================================================

# Logic ends in LVT. SLVT is left to timing repair, which swaps only
# critical cells, so that its share stays small.
set map_libs {}
foreach flavour {LVT RVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend map_libs {*}[glob $libs/asap7sc7p5t_${group}_${flavour}_SS_*.lib]
  }
}
set flop_lib [glob $libs/asap7sc7p5t_SEQ_LVT_SS_*.lib]

foreach flavour {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty -lib -overwrite {*}[glob $libs/asap7sc7p5t_${group}_${flavour}_SS_*.lib]
  }
}
foreach macro $::env(MACROS) {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# =============================================================================
# Read and elaborate
# =============================================================================

read_slang --ignore-assertions --top $::env(TOP) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# =============================================================================
# Arrays to flip-flops
# =============================================================================

# Unpacked arrays are mapped here, word by word. Synth's own memory step joins
# neighbouring words into wide ones (entry_im[4:7] became entry_im[1]), so
# flops kept RTL names that meant other bits and the netlist could not be
# matched to the RTL. Registers also stay out of the read ports, where they
# lose their names.
yosys proc
yosys memory -nowiden -nordff

# The 5-bit index into timing_est's 17-entry delay line reads through a
# 32-way mux whose upper inputs have no driver. They read X, as in the RTL.
setundef -undriven -undef

# The adder map is read in the fine step, so it goes with the second call.
# Given to the first, it was ignored and adders took the default Brent-Kung.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# Without -nordff a register ahead of a table that synth makes a ROM moves
# into its read port (despreader's rot_pos became chip_negative)
synth -top $::env(TOP) -flatten -nordff -run :fine
synth -top $::env(TOP) -run fine:check -noabc -extra-map $adder_map

# =============================================================================
# Registers keep their RTL names
# =============================================================================

splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}
opt_clean -purge

# =============================================================================
# Map
# =============================================================================

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set abc_libs {}
foreach lib $map_libs {
  lappend abc_libs -liberty $lib
}
# The stock script with its fanout buffering left out: it strings buffers in
# chains of ten, up to 600 ps on a valid or a decoded select. Placement
# builds those trees from the cells' locations.
set delay $::env(ABC_DELAY_PS)
set script $out/abc.script
set file [open $script w]
puts $file [join [list strash "&get -n" "&fraig -x" "&put" scorr dc2 strash \
  "&get -n" "&dch -f" "&nf -D $delay" "&put" \
  "upsize -D $delay" "dnsize -D $delay" "stime -p"] "; "]
close $file
abc -script $script {*}$abc_libs {*}$dont_use_args -constr $constraints -showtmp

# ABC stops with a library of one Vt alone (it finds no inverter), and given
# both it takes the slower RVT twin of most gates at equal area. Each RVT
# gate becomes its LVT twin, which has the same pins and footprint.
foreach lib [lsearch -all -inline $map_libs *_RVT_*] {
  set file [open $lib]
  set text [read $file]
  close $file
  foreach {-> cell} [regexp -all -inline {cell \((\w+_ASAP7_75t_R)\)} $text] {
    chtype -map $cell [string range $cell 0 end-1]L t:$cell
  }
}

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# =============================================================================
# Check and write
# =============================================================================

check -assert
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

set area_libs {}
foreach lib [glob $libs/asap7sc7p5t_*_SS_*.lib] {
  lappend area_libs -liberty $lib
}
tee -o $out/synth_cells.rpt stat {*}$area_libs
