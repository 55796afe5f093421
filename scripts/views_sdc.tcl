# -----------------------------------------------------------------------------
# views_sdc.tcl : hand-off constraints of one mode at one grade
# -----------------------------------------------------------------------------
# Usage: tclsh views_sdc.tcl SOURCE TARGET PERIOD GRADE

proc fail {message} {
  puts "views: FAIL $message"
  exit 1
}

if {[llength $argv] != 4} {
  fail "usage: views_sdc.tcl SOURCE TARGET PERIOD GRADE"
}
lassign $argv source target period grade
if {![string is double -strict $period] || $period <= 0} {
  fail "clk_core period '$period' is no number"
}
set handle [open $source]
set text [read $handle]
close $handle
set source_name [file tail $source]
set target_name [file tail $target]

# =============================================================================
# Header line
# =============================================================================

set banner "\n# $source_name : "
set start [string first $banner $text]
if {$start < 0} {
  fail "$source has no banner line '# $source_name : ...'"
}
set end [string first \n $text [expr {$start + 1}]]
set description [string range $text [expr {$start + [string length $banner]}] [expr {$end - 1}]]
set header "# $target_name : $description at $grade, made by make views from constraints/$source_name"
set text [string replace $text [expr {$start + 1}] [expr {$end - 1}] $header]

# =============================================================================
# clk_core period
# =============================================================================

# The constraints read clk_core's period from RMC_CORE_PERIOD. The hand-off
# copy fixes it, together with the comment block above it, so that the NIC
# top needs no environment variable.
set pattern {(\n#[^\n]*)*\nset core_period [0-9.]+\nif \{\[info exists ::env\(RMC_CORE_PERIOD\)\]\} \{\n  set core_period \$::env\(RMC_CORE_PERIOD\)\n\}\n}
set blocks [regexp -all $pattern $text]
if {[string first "create_clock -name clk_core" $text] >= 0 && $blocks != 1} {
  fail "$source defines clk_core but has $blocks blocks that read RMC_CORE_PERIOD, not one"
}
if {$blocks > 1} {
  fail "$source has $blocks blocks that read RMC_CORE_PERIOD"
}
set fixed "\n# clk_core period of this grade, in ps\nset core_period $period\n"
regsub $pattern $text [string map {\\ \\\\ & \\&} $fixed] text
if {[string first RMC_CORE_PERIOD $text] >= 0} {
  fail "$target would still read RMC_CORE_PERIOD"
}

# An unchanged file keeps its date.
if {[file isfile $target]} {
  set handle [open $target]
  set previous [read $handle]
  close $handle
  if {$previous eq $text} {
    exit 0
  }
}
set handle [open $target.new w]
puts -nonewline $handle $text
close $handle
file rename -force $target.new $target
puts "views: $target_name made from constraints/$source_name"
