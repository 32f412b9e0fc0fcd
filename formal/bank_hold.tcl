# ============================================================================
# bank_hold.tcl
# Bank hold proof model with one check per flop
# ============================================================================

yosys -import

set sources [concat rtl/nxu_pkg.sv \
                    [lsort [glob rtl/lib/*.sv]] \
                    [lsort [glob rtl/bank/*.sv]] \
                    icg_model.sv \
                    fakeregfile_128x64.sv \
                    fakeram_256x128.sv]

proc selected {args} {
  set names {}
  foreach line [split [tee -q -s result.string select -list {*}$args] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend names [string range $line [expr {[string first / $line] + 1}] end]
    }
  }
  return [lsort -dictionary $names]
}

proc label {name} {
  return [regsub -all {[^A-Za-z0-9]+} $name _]
}

# ============================================================================
# Flops and macros of the bank
# ============================================================================

# The macros stay as cells here so that their instances can be listed.
read_slang {*}$sources --top nxu_bank \
  --blackboxed-module fakeregfile_128x64 \
  --blackboxed-module fakeram_256x128
hierarchy -top nxu_bank
procs

# A memory, a latch outside a clock gate or an unknown macro holds state or
# has pins that no check below covers, so the proof stops on one.
set uncovered [selected t:\$mem* t:* t:\$* %d t:fakeregfile_128x64 %d t:fakeram_256x128 %d %u]
foreach wire [selected t:\$*latch* %x:+\[Q\] t:\$*latch* %d] {
  if {![string match *.u_icg.* $wire]} {
    lappend uncovered $wire
  }
}
if {[llength $uncovered]} {
  error "bank_hold: uncovered state or macro: $uncovered"
}

# Every wire that a flop drives, with its width
set flops {}
set dump  [tee -q -s result.string dump t:\$*dff* t:\$ff %u %x:+\[Q\] t:\$*dff* t:\$ff %u %d]

foreach line [split $dump "\n"] {
  if {![regexp {^\s*wire\s} $line]} {
    continue
  }
  if {![regexp {\s\\(\S+)\s*$} $line -> name]} {
    error "bank_hold: flop without a name: $line"
  }
  set width 1
  regexp {\swidth (\d+)\s} $line -> width
  lappend flops [list $name $width]
}

set value_macros [selected t:fakeregfile_128x64]
set list_macros  [selected t:fakeram_256x128]

if {![llength $flops] || ![llength $value_macros] || ![llength $list_macros]} {
  error "bank_hold: no flops or macros found"
}

# ============================================================================
# Checks
# ============================================================================

set out  [open bank_hold_checks.svh w]
set bits 0

puts $out "// Written by bank_hold.tcl from the elaborated nxu_bank"
puts $out ""

# The configuration port serves readback while frozen, so its own flops are
# checked only when no request is in flight.
foreach flop $flops {
  lassign $flop name width
  set id [label $name]
  incr bits $width
  if {[string match u_cfg.* $name]} {
    set check hold_check
  } else {
    set check readback_check
  }
  puts $out "logic \[[expr {$width - 1}]:0\] past_$id;"
  puts $out "always_ff @(posedge xclk) past_$id <= dut.$name;"
  puts $out "always_comb if ($check) hold_$id: assert (dut.$name == past_$id);"
  puts $out ""
}

foreach macro $value_macros {
  set id  [label $macro]
  set pin dut.$macro
  puts $out "always_comb if (macro_check) begin"
  puts $out "  write_$id: assert (!$pin.wen_in);"
  puts $out "  read_$id: assert (!$pin.ren_in || (cfg_value_read && $pin.raddr_in == cfg_index\[ROW_BITS-1:0\]));"
  puts $out "end"
  puts $out ""
}

foreach macro $list_macros {
  set id  [label $macro]
  set pin dut.$macro
  puts $out "always_comb if (macro_check) begin"
  puts $out "  access_$id: assert (!$pin.ce_in || (cfg_list_read && !$pin.we_in && $pin.addr_in == cfg_index));"
  puts $out "end"
  puts $out ""
}

close $out

log "bank_hold: [llength $flops] flop groups of $bits bits, [llength $value_macros] value macros, [llength $list_macros] list macros"

# ============================================================================
# Proof model
# ============================================================================

# Undefined values become free in every step: the harness inputs, the macro
# read data and any x of the RTL.
design -reset
read_slang {*}$sources bank_hold.sv --top bank_hold
procs
setundef -anyseq
prep -top bank_hold
formalff -clk2ff w:formal_clk %co1:+\[CLK\] w:formal_clk %d
