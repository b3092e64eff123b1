set split [lsearch -exact $argv --]
lassign [lrange $argv 0 $split-1] netlist synthesized stages work threads budget
set liberty [lrange $argv 6 $split-1]
set rtl_files [lrange $argv $split+1 end]
set tools [file dirname [file normalize [info script]]]
set netlist [file normalize $netlist]
set synthesized [file normalize $synthesized]
set stages [file normalize $stages]
set rtl_files [lmap file $rtl_files { file normalize $file }]

# spares taken by a metal-only change and the registers that their flops hold, read after the proofs
# have changed folder
set spares_taken ""
set spare_registers ""
foreach {name variable} {EQUIVALENCE_SPARES_TAKEN spares_taken EQUIVALENCE_REGISTERS spare_registers} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable [file normalize $::env($name)]
    }
}

proc resolve {path} {
    set path [file normalize $path]
    while {[file exists $path] && [file type $path] eq "link"} {
        set path [file normalize [file join [file dirname $path] [file readlink $path]]]
    }
    return $path
}

# The RTL ties scan_out low and the chains drive it, so the port becomes an inner wire in every copy.
proc copy_without_scan_out {source target} {
    set input [open $source]
    set text [read $input]
    close $input
    set header_end [string first ");" $text]
    set header [string range $text 0 $header_end]
    if {![regsub {,\s*\\?scan_out\s*(?=[,)])|\\?scan_out\s*,\s*} $header {} header]} {
        error "scan_out is not a port of $source"
    }
    set text $header[string range $text $header_end+1 end]
    if {![regsub {output\s*\[8:0\]\s*\\?scan_out\s*;} $text {wire [8:0] scan_out;} text]} {
        error "no declaration of scan_out in $source"
    }
    set output [open $target w]
    puts -nonewline $output $text
    close $output
}

# The spare cells stand in the layout for later metal-only changes and have no partner in the synthesized
# netlist, so the copy of a layout netlist leaves them out. Their outputs are open but for the spare
# flops' Q, which reaches only the next scan flop's scan data pin and holds its tied-low D in functional
# mode, so that net reads 0. The proof holds scan_en at 0 in any case. Spares that a metal-only change
# has taken are part of the function and stay, and a tie that they still read becomes its constant.
proc drop_spares {path {taken {}}} {
    set input [open $path]
    set text [read $input]
    close $input
    set dropped 0
    set zeroes {}
    set ones {}
    set kept {}
    set position 0
    while {[regexp -indices -start $position {\n\s*sg13g2_\w+\s+(spare_\w+)\s*\(} $text start name]} {
        set from [lindex $start 0]
        set to [string first ");" $text $from]
        if {[string range $text {*}$name] in $taken} {
            lappend kept [string range $text {*}$name]
            set position $to
            continue
        }
        set cell [string range $text $from $to+1]
        if {[regexp {\.Q\(([^)]*)\)} $cell -> net] && [string trim $net] ne ""} {
            lappend zeroes [string trim $net]
        }
        if {[regexp {\.L_LO\(([^)]*)\)} $cell -> net] && [string trim $net] ne ""} {
            lappend zeroes [string trim $net]
        }
        if {[regexp {\.L_HI\(([^)]*)\)} $cell -> net] && [string trim $net] ne ""} {
            lappend ones [string trim $net]
        }
        set text [string replace $text $from $to+1]
        set position $from
        incr dropped
    }
    if {[llength $kept] != [llength $taken]} {
        error "taken spares missing from $path: [join [lmap cell $taken {expr {$cell in $kept ? [continue] : $cell}}] {, }]"
    }
    if {!$dropped} {
        return 0
    }
    set end [string last "endmodule" $text]
    set assigns [join [concat [lmap net $zeroes {string cat " assign $net = 1'b0;"}] \
        [lmap net $ones {string cat " assign $net = 1'b1;"}]] \n]
    set text "[string range $text 0 $end-1]$assigns\n[string range $text $end end]"
    set output [open $path w]
    puts -nonewline $output $text
    close $output
    return $dropped
}

proc run_job {folder template values} {
    set input [open $::tools/$template]
    set job [string map $values [read $input]]
    close $input
    set output [open $folder/job.yaml w]
    puts -nonewline $output $job
    close $output
    cd $folder
    set status 0
    if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
        set code [dict get $options -errorcode]
        set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
        puts stderr "eqcheck in $folder: $message"
    }
    return $status
}

# The checker refuses paths through links and inputs beside its job, so each proof runs in a resolved
# folder with its inputs one level below.
set work [resolve $work]
file delete -force $work
set values [list @LIBERTY@ '[join $liberty "', '"]' @THREADS@ $threads @BUDGET@ $budget]

# A netlist synthesized before the last edit of the RTL is not its netlist, and the proof then runs
# out its budget without an answer, so such a netlist is refused at once.
set built [expr {min([file mtime $synthesized], [file mtime $stages/ladder.txt])}]
set newer [lmap file $rtl_files { expr {[file mtime $file] > $built ? [file tail $file] : [continue]} }]
if {[llength $newer] > 0} {
    puts stderr "equivalence: [join $newer {, }] changed after the synthesis of $synthesized, so synthesize again"
    exit 4
}

# synthesized netlist against the RTL
set rtl_proof $work/rtl
file mkdir $rtl_proof/in
set reference [list gatesyn ref --top gedrite_sec --remove-port scan_out -o $rtl_proof/in/reference.v \
    --findings $rtl_proof/in/findings.txt]
foreach lib $liberty { lappend reference --lib $lib }
exec {*}$reference {*}$rtl_files >@ stdout 2>@ stderr
copy_without_scan_out $synthesized $rtl_proof/in/netlist.v
file copy $stages $rtl_proof/in/stages

# The reference names its flip-flops _123_, so each takes the name of the RTL register on its Q,
# which lets a diagnosis name the registers and compare them with the ladder of the synthesis.
set input [open $rtl_proof/in/reference.v]
set lines [split [read $input] \n]
close $input
set kind ""
set header -1
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^  \\\$(\S+) } $line -> word]} {
        set kind $word
    } elseif {$kind in {dff adff} && [regexp {^  \) _\d+_ \($} $line]} {
        set header $index
    } elseif {$header >= 0 && [regexp {^    \.Q\(\\(\S+) (\[[0-9:]+\])?\)$} $line -> name bits]} {
        lset lines $header "  ) \\$name$bits ("
        set header -1
    } elseif {[regexp {^  \);$} $line]} {
        set header -1
    }
}
set output [open $rtl_proof/in/reference.v w]
puts -nonewline $output [join $lines \n]
close $output

# an x in the RTL is a free choice for synthesis only where the reference reports one
set golden_x free
set findings [open $rtl_proof/in/findings.txt]
foreach line [split [read $findings] \n] {
    if {[regexp {^(x|undriven|full_case|parallel_case)\M} $line]} {
        set golden_x dont_care
    }
    if {[regexp {^(x|undriven|full_case|parallel_case)\M|gives x} $line]} {
        puts "equivalence: $line"
    }
}
close $findings
set started [clock seconds]
set status [run_job $rtl_proof eqcheck.yaml [concat $values [list @GOLDEN_X@ $golden_x]]]
puts "equivalence: netlist against the RTL, exit $status after [expr {[clock seconds] - $started}] s"

# Registers of the reference without a partner are mostly bits that synthesis removed because
# nothing reads them, so only those that the ladder does not list as removed are named.
if {$status != 0 && [file exists $rtl_proof/report.json]} {
    package require json
    set input [open $rtl_proof/report.json]
    set report [json::json2dict [read $input]]
    close $input
    set input [open $rtl_proof/in/stages/ladder.txt]
    set removed [dict create]
    foreach line [split [read $input] \n] {
        lassign [split $line \t] source fate
        if {$fate eq "removed"} { dict set removed $source 1 }
    }
    close $input
    set unexplained {}
    set explained 0
    set diagnosis [expr {[dict exists $report diagnosis unmatched] ? [dict get $report diagnosis unmatched] : {}}]
    foreach entry $diagnosis {
        if {[dict get $entry design] ne "golden"} continue
        set register [dict get $entry register]
        if {[regexp {^(.*)\[\d+:(\d+)\]\[(\d+)\]$} $register -> base low bit]} {
            set register $base\[[expr {$low + $bit}]\]
        }
        if {[dict exists $removed $register] || [dict exists $removed [regsub {\[0\]$} $register {}]]} {
            incr explained
        } else {
            lappend unexplained $register
        }
    }
    puts "equivalence: $explained registers of the RTL without partner were removed by synthesis as unread"
    if {[llength $unexplained] > 0} {
        puts "equivalence: without partner and not removed by synthesis: [join $unexplained {, }]"
    }
}
if {$status != 0} {
    exit $status
}

# A later netlist is proved against the synthesized one register by register, which holds where the
# direct proof against the RTL gives no answer for a netlist of another writer.
if {[resolve $netlist] ne [resolve $synthesized]} {
    set netlist_proof $work/netlist
    file mkdir $netlist_proof/in
    copy_without_scan_out $synthesized $netlist_proof/in/synthesized.v
    copy_without_scan_out $netlist $netlist_proof/in/netlist.v
    set taken {}
    if {$spares_taken ne ""} {
        set input [open $spares_taken]
        set taken [lmap line [split [string trim [read $input]] \n] {lindex $line 0}]
        close $input
    }
    puts "equivalence: [drop_spares $netlist_proof/in/netlist.v $taken] spare cells left out of [file tail $netlist],\
        [llength $taken] taken by a change kept"

    # A spare flop that a change has taken gets the name of the register that it holds in the synthesized
    # netlist, since registers are paired by name.
    if {$spare_registers ne ""} {
        set input [open $spare_registers]
        set pairs [split [string trim [read $input]] \n]
        close $input
        set input [open $netlist_proof/in/synthesized.v]
        set synthesized_text [read $input]
        close $input
        set input [open $netlist_proof/in/netlist.v]
        set text [read $input]
        close $input
        foreach pair $pairs {
            lassign $pair spare register
            set pattern "\\\\[string map {. \\. [ \\[ ] \\]} $register]\\\$\\S*"
            if {![regexp "\\s($pattern)\\s+\\(" $synthesized_text -> name]} {
                error "no register $register in the synthesized netlist"
            }
            if {[regsub -all "(\\s)${spare}(\\s+\\()" $text "\\1[string map {\\ \\\\ & \\&} $name]\\2" text] != 1} {
                error "spare $spare is not a cell of [file tail $netlist]"
            }
            puts "equivalence: $spare holds $register"
        }
        set output [open $netlist_proof/in/netlist.v w]
        puts -nonewline $output $text
        close $output
    }
    set started [clock seconds]
    set status [run_job $netlist_proof eqcheck_netlist.yaml $values]
    puts "equivalence: [file tail $netlist] against the synthesized netlist, exit $status after [expr {[clock seconds] - $started}] s"
    exit $status
}
