set split [lsearch -exact $argv --]
lassign [lrange $argv 0 $split-1] number patch work source unit parameter threads budget
set liberty [lrange $argv 8 $split-1]
set rtl_files [lrange $argv $split+1 end]
set tools [file dirname [file normalize [info script]]]
set patch [file normalize $patch]
set source [file normalize $source]
set rtl_files [lmap file $rtl_files { file normalize $file }]
set started [clock seconds]

proc resolve {path} {
    set path [file normalize $path]
    while {[file exists $path] && [file type $path] eq "link"} {
        set path [file normalize [file join [file dirname $path] [file readlink $path]]]
    }
    return $path
}

proc finish {status verdict} {
    set line "mutant $::number: $verdict (eqcheck exit $status, [expr {[clock seconds] - $::started}] s)"
    set output [open $::work/verdict.txt w]
    puts $output $line
    close $output
    puts $line
    exit [expr {$status == 0 && [string match PASS* $verdict] ? 0 : 1}]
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
    }
    cd $::work
    return $status
}

# flip-flops of the reference are named after the RTL register on their Q, as the netlist's are
proc name_registers {path} {
    set input [open $path]
    set lines [split [read $input] \n]
    close $input
    set kind ""
    set header -1
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^  \\\$(\S+) } $line -> word]} {
            set kind $word
        } elseif {$kind in {dff adff dffe} && [regexp {^  \) _\d+_ \($} $line]} {
            set header $index
        } elseif {$header >= 0 && [regexp {^    \.Q\(\\?([^\s\[]+)\s?(\[[0-9:]+\])?\)$} $line -> name]} {
            lset lines $header "  ) \\$name ("
            set header -1
        } elseif {[regexp {^  \);$} $line]} {
            set header -1
        }
    }
    set output [open $path w]
    puts -nonewline $output [join $lines \n]
    close $output
}

# an x in the RTL is a free choice for synthesis only where the reference reports one
proc golden_x {findings} {
    set input [open $findings]
    set text [read $input]
    close $input
    return [expr {[regexp -line {^(x|undriven|full_case|parallel_case)\M} $text] ? "dont_care" : "free"}]
}

# eqcheck refuses paths through links and inputs beside its job, so each proof runs in a resolved
# folder with its inputs one level below
set work [resolve $work]
file delete -force $work
file mkdir $work/source $work/netlist/in $work/design/in

# patched copy of the unit's sources
set mutated {}
foreach file $rtl_files {
    set relative [string range $file [string length $source]+1 end]
    file mkdir [file dirname $work/source/$relative]
    file copy $file $work/source/$relative
    lappend mutated $work/source/$relative
}
exec patch -s -d $work/source -p1 --no-backup-if-mismatch < $patch

set libraries [concat {*}[lmap lib $liberty { list --lib $lib }]]
set reference [list gatesyn ref --top $unit {*}$libraries]
exec {*}$reference -G $parameter -o $work/netlist/in/reference.v --findings $work/netlist/in/findings.txt \
    {*}$mutated >@ stdout 2>@ stderr
exec {*}$reference -o $work/design/in/reference.v --findings $work/design/in/findings.txt \
    {*}$rtl_files >@ stdout 2>@ stderr
name_registers $work/netlist/in/reference.v
name_registers $work/design/in/reference.v

# Registers keep their RTL names and polarity, so that the proofs pair them by name. No clock is given
# and rewrites that are hard to prove are left out, because the netlist only carries the mutant into
# the proof.
exec gatesyn --top $unit -G $parameter {*}$libraries --threads $threads \
    --registers keep --same-polarity --provable \
    --dont-use sg13g2_sdf* --dont-use sg13g2_lgcp_1 --dont-use sg13g2_slgcp_1 --dont-use sg13g2_dl* \
    --stages $work/netlist/in/stages -o $work/netlist/in/netlist.v {*}$mutated \
    >$work/netlist/synth.log 2>@1
file copy $work/netlist/in/netlist.v $work/design/in/netlist.v

set values [list @TOP@ $unit @LIBERTY@ '[join $liberty "', '"]' @THREADS@ $threads @BUDGET@ $budget]

# the mutant's netlist against the mutant's RTL
set status [run_job $work/netlist mutant_netlist.yaml \
    [concat $values [list @GOLDEN_X@ [golden_x $work/netlist/in/findings.txt]]]]
if {$status != 0} {
    finish $status "FAIL, the netlist of the mutant is not proved equal to its RTL"
}

# The same netlist against the design's RTL, from reset, with registers free. scan_en is held at 0,
# because in scan shift the lane's result gates open in every cycle and show the accumulator, which the
# mutant leaves at another value after a shot.
set status [run_job $work/design mutant_proof.yaml \
    [concat $values [list @GOLDEN_X@ [golden_x $work/design/in/findings.txt]]]]
switch $status {
    0 {
        finish $status "PASS, equal to the design"
    }
    1 {
        package require json
        set input [open $work/design/report.json]
        set report [json::json2dict [read $input]]
        close $input
        finish $status "FAIL, [dict get $report why], trace in $work/design/trace.vcd"
    }
    2 {
        finish $status "FAIL, not decided within $budget s"
    }
    default {
        finish $status "FAIL, the proof did not run, see $work/design/eqcheck.log"
    }
}
