lassign $argv netlist_in netlist_out job threads
set libs [lrange $argv 4 end]

# NETLIST COPY
# scan_out leaves the port list and stays as a wire.
set file [open $netlist_in]
set text [read $file]
close $file
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\s*\)} $header ")" header
regsub {scan_out\s*,\s*} $header "" header
set body [string range $text [expr {$header_end + 1}] end]
regsub {\n(\s*)output(\s*\[7:0\])?\s+scan_out;} $body "\n\\1wire\\2 scan_out;" body
# DAMAGE
# For the run that must fail, the buffer that drives the named output port becomes an
# inverter. A port with no buffer cell as its driver stops the script.
if {[info exists ::env(DAMAGE_PORT)] && $::env(DAMAGE_PORT) ne ""} {
  set port [string map {\[ \\\[ \] \\\]} $::env(DAMAGE_PORT)]
  if {![regexp -indices "\n\\s*(BUFx\\w+)\\s+\\S+\\s*\\(\[^;\]*\\.Y\\($port\\)\\);" $body -> cell]} {
    puts stderr "equiv_prepare: no buffer drives $::env(DAMAGE_PORT)"
    exit 1
  }
  set body [string replace $body {*}$cell INVx2_ASAP7_75t_L]
  puts "equiv_prepare: the buffer of $::env(DAMAGE_PORT) is now an inverter"
}
set file [open $netlist_out w]
puts -nonewline $file "$header$body"
close $file

# JOB
set file [open $job w]
puts $file "input_paths:"
puts $file "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $file "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $file "verilog_design1_top: 'ftm'"
puts $file "verilog_design2_top: 'ftm'"
puts $file "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $file "mode: replace"
puts $file "golden_x: free"
puts $file "coarse_cells: true"
puts $file "clock: \['clk'\]"
puts $file "constants: {scan_en: 0}"
puts $file "hints: \['in/stages'\]"
puts $file "threads: $threads"
puts $file "budget_wall_s: 1200"
puts $file "report_json: 'report.json'"
close $file
