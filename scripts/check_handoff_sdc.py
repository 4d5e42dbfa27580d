#!/usr/bin/env python3
"""Read a hand-off set's SDC of each mode in a plain OpenSTA session, with only the set's files."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile

DESIGN = "waitara_sps"
RC = {"slow": "max", "typ": "nominal", "fast": "min"}

# The session refuses source and unknown commands while an SDC is read. Every fault is
# printed on a line of its own, which the check counts.
SESSION = r"""
foreach lib {%(libs)s} { read_liberty $lib }
read_verilog %(design)s.v
link_design %(design)s
read_spef -name rc %(spef)s
puts "CHECK: netlist and SPEF read"

rename source ::check_source
proc source {args} { error "refused: source [join $args] (the constraints must stand alone)" }
rename unknown ::check_unknown
proc unknown {args} { error "unknown command [lindex $args 0]" }

set read_modes {}
foreach mode {%(modes)s} {
    puts "CHECK: begin $mode.sdc"
    if {![file exists $mode.sdc]} {
        puts "CHECK-FAULT: $mode.sdc is missing"
    } elseif {[catch {read_sdc -mode $mode $mode.sdc} message]} {
        puts "CHECK-FAULT: $mode.sdc: [string map {\n { }} $message]"
    } else {
        lappend read_modes $mode
    }
    puts "CHECK: end $mode.sdc"
}

rename source ""
rename ::check_source source
rename unknown ""
rename ::check_unknown unknown

foreach mode $read_modes {
    define_scene $mode -mode $mode -liberty {%(libs)s} -spef rc
}
foreach mode $read_modes {
    set_mode $mode
    sta::redirect_string_begin
    check_setup -verbose
    set report [string trim [sta::redirect_string_end]]
    # a warning line heads the objects that it lists
    set header ""
    set items {}
    foreach line [concat [split $report \n] [list "Warning: end"]] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\S} $line]} {
            lappend items [string trim $line]
            continue
        }
        if {$header ne ""} {
            set shown [lrange $items 0 4]
            if {[llength $items] > 5} { lappend shown "and [expr {[llength $items] - 5}] more" }
            if {[llength $shown]} { append header " ([join $shown {, }])" }
            puts "CHECK-SETUP: $mode: $header"
        }
        set header $line
        set items {}
    }
    puts "CHECK: checked $mode"
}
"""

NOT_FOUND = re.compile(r"not found|match(es)? nothing|no objects|no .* match|empty", re.I)


def run_corner(corner, args):
    work = tempfile.mkdtemp(prefix=f"check_handoff_sdc_{corner}_", dir=args.work)
    try:
        spef = f"{DESIGN}_rc_{RC[corner]}.spef"
        for name in [f"{DESIGN}.v", spef]:
            source = os.path.join(args.set_dir, name)
            if not os.path.isfile(source):
                return [f"{corner}: {name} is missing from {args.set_dir}"], ""
            shutil.copy(source, work)
        for mode in args.modes:
            source = os.path.join(args.set_dir, f"{mode}.sdc")
            if os.path.isfile(source):
                shutil.copy(source, work)
        libs = args.liberty[corner]
        with open(os.path.join(work, "check.tcl"), "w") as stream:
            stream.write(SESSION % {"libs": " ".join(libs), "design": DESIGN, "spef": spef,
                                    "modes": " ".join(args.modes)})
        try:
            result = subprocess.run([args.sta, "-no_splash", "-exit", "check.tcl"], cwd=work,
                                    capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return [f"{corner}: the session ran past {args.timeout} s"], ""
        except OSError as error:
            return [f"{corner}: {args.sta} does not run: {error.strerror}"], ""
        log = result.stdout + result.stderr
        with open(os.path.join(work, "check.log"), "w") as stream:
            stream.write(log)
        return judge(corner, args.modes, log, result.returncode), log
    finally:
        if not args.keep:
            shutil.rmtree(work, ignore_errors=True)


def judge(corner, modes, log, status):
    faults = []
    phase = "netlist"
    checked = set()
    for line in log.splitlines():
        if line.startswith("CHECK: begin "):
            phase = line.split()[-1]
        elif line.startswith("CHECK: end "):
            phase = "after"
        elif line.startswith("CHECK: checked "):
            checked.add(line.split()[-1])
        elif line.startswith("CHECK-FAULT: "):
            faults.append(f"{corner}: {line[len('CHECK-FAULT: '):]}")
        elif line.startswith("CHECK-SETUP: "):
            faults.append(f"{corner}: check_setup is not clean in {line[len('CHECK-SETUP: '):]}")
        elif re.match(r"(Warning|Error)\b", line):
            # Every warning while an SDC is read is a fault, and so is one that names an
            # object not found anywhere in the session.
            if phase.endswith(".sdc") or NOT_FOUND.search(line) or line.startswith("Error"):
                faults.append(f"{corner}: {phase}: {line}")
    if status != 0:
        faults.append(f"{corner}: the session exited {status}")
    for mode in modes:
        if mode not in checked and not any(f"{mode}.sdc" in fault for fault in faults):
            faults.append(f"{corner}: {mode} was not checked")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("set_dir", help="the hand-off set's folder")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="the kit's cell and SRAM Liberty of a corner, once a file")
    parser.add_argument("--corners", nargs="+", default=list(RC), choices=list(RC))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", help="where the scratch folders go (default: the system's)")
    parser.add_argument("--keep", action="store_true", help="keep the scratch folders")
    args = parser.parse_args()

    libs = {}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        if corner not in RC or not path:
            print(f"check_handoff_sdc: --liberty {entry} is not CORNER=FILE", file=sys.stderr)
            return 1
        if not os.path.isfile(path):
            print(f"check_handoff_sdc: FAULT: {path} is missing", file=sys.stderr)
            return 1
        libs.setdefault(corner, []).append(os.path.abspath(path))
    missing = [corner for corner in args.corners if corner not in libs]
    if missing:
        print(f"check_handoff_sdc: no Liberty for {', '.join(missing)}", file=sys.stderr)
        return 1
    args.liberty = libs
    args.set_dir = os.path.abspath(args.set_dir)

    faults = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner, (found, log) in zip(args.corners, pool.map(lambda corner: run_corner(corner, args), args.corners)):
            faults += found
    name = os.path.basename(args.set_dir)
    for fault in faults:
        print(f"check_handoff_sdc: FAULT: {fault}")
    if faults:
        print(f"check_handoff_sdc: {name}: {len(faults)} fault(s)")
        return 1
    print(f"check_handoff_sdc: {name} OK: {', '.join(f'{mode}.sdc' for mode in args.modes)} read alone "
          f"at {', '.join(args.corners)}, with no source, unknown command, error or object not found, "
          f"and check_setup clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
