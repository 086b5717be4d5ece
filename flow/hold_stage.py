"""Post-route hold stage: rounds of extraction, timing and hold repair on the routed database.

python3 hold_stage.py FROM TO WORK

FROM and TO are database names in the results folder. The flow's settings come from the
environment (FLOW_HOME, DESIGN_CONFIG, WORK_HOME, DONT_USE, NUM_CORES, HOLD_ROUTE_CORES), and
HOLD_RESUME=1 goes on from the steps that a stopped run ended.
"""
import csv
import json
import os
import resource
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(HERE)
CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
TARGET = 6.0
# The repair aims 4 ps over the target, since the route of the new nets is not known when the
# buffers are chosen.
AIM = 10.0
ROUNDS = 3
BUFFER = "BUFx2_ASAP7_75t_R"
PREFIX = "hold_stage"
SETUP_COST = 40.0
SETUP_FLOOR = 50.0
# The held-net route's iterations for each attempt. In run respin1 one short between a new net
# and a held one stayed from the first iteration to the 17th, while the router grew to 27.5 GB,
# and a scratch repeat took seven minutes for six iterations. The route now stops early, frees
# the held net that the router's report names and routes again.
ROUTE_ITERATIONS = 5
# the specification's setup budget in func mode at the slow corner
SETUP_BUDGET = 30.0
# Transition: a net with an input pin over the target at some corner gets a buffer for its pins
# over the pick, in the func session at the slow corner; the sign-off's limit is 320 ps.
SLEW_TARGET = 300.0
SLEW_PICK = 280.0
SLEW_BUFFER = "BUFx4_ASAP7_75t_R"
SLEW_PREFIX = "slew_stage"

source, target, work = sys.argv[1:4]
results = os.path.join(os.environ["WORK_HOME"], "results/asap7/cheonan_css/base")
threads = int(os.environ.get("NUM_CORES", "3"))
route_threads = os.environ.get("HOLD_ROUTE_CORES", str(threads))
os.makedirs(work, exist_ok=True)


def orfs(corner, stem, script, log, **variables):
    command = ["make", "--no-print-directory", "-C", os.environ["FLOW_HOME"],
               f"DESIGN_CONFIG={os.environ['DESIGN_CONFIG']}", f"WORK_HOME={os.environ['WORK_HOME']}",
               "NUM_CORES=1", f"DONT_USE_CELLS={os.environ['DONT_USE']}",
               "TYPICAL_LIB_FILES=$(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)", f"CORNERS={corner}",
               f"RUN_LOG_NAME_STEM={stem}"]
    command += [f"{key}={value}" for key, value in variables.items()]
    command += ["run", f"RUN_SCRIPT={script}"]
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def must(status, what, log):
    if status != 0:
        tail = open(log).read().splitlines()[-8:]
        raise SystemExit(f"hold stage: {what} failed ({log}):\n" + "\n".join(tail))


def measure(database, round_number):
    """Extraction, then timing and the clock report of both modes at every corner."""
    folder = os.path.join(work, f"round_{round_number}")
    os.makedirs(folder, exist_ok=True)
    spef = os.path.join(folder, f"{database}.spef")
    log = os.path.join(folder, "extract.log")
    must(orfs("slow", f"hold_extract_{round_number}", os.path.join(HERE, "hold_extract.tcl"), log,
              HOLD_FROM=database, HOLD_SPEF=spef), "extraction", log)

    def timing(job):
        kind, mode, corner = job
        stem = f"{kind}_{mode}_{corner}"
        log = os.path.join(folder, stem + ".log")
        if kind == "timing":
            status = orfs(corner, f"hold_{round_number}_{stem}", os.path.join(HERE, "hold_timing.tcl"), log,
                          HOLD_MODE=mode, HOLD_FROM=database, HOLD_SPEF=spef, HOLD_TARGET=TARGET,
                          HOLD_SLEW_PICK=SLEW_PICK, HOLD_TABLE=os.path.join(folder, stem + ".tsv"))
        else:
            status = orfs(corner, f"hold_{round_number}_{stem}", os.path.join(HERE, "clock_report.tcl"), log,
                          CLOCK_MODE=mode, CLOCK_STAGE=database, CLOCK_SPEF=spef,
                          CLOCK_REPORT=os.path.join(folder, stem + ".txt"))
        return job, status, log

    jobs = [(kind, mode, corner) for kind in ("timing", "clock") for mode in MODES for corner in CORNERS]
    figures = {}
    with ThreadPoolExecutor(max_workers=threads) as pool:
        for (kind, mode, corner), status, log in pool.map(timing, jobs):
            entry = figures.setdefault((mode, corner), {"endpoints": [], "slew": [], "clock": "no report"})
            if kind == "timing":
                must(status, f"timing of {mode} at {corner}", log)
                with open(os.path.join(folder, f"timing_{mode}_{corner}.tsv")) as table:
                    for row in csv.DictReader(table, delimiter="\t"):
                        if row["check"] == "hold":
                            entry["endpoints"].append((row["endpoint"], float(row["slack"])))
                        elif row["check"] == "slew":
                            entry["slew"].append((row["endpoint"], row["startpoint"], float(row["slack"])))
                        else:
                            entry[row["check"]] = float(row["slack"])
            else:
                report = os.path.join(folder, f"clock_{mode}_{corner}.txt")
                failed = sum(1 for line in open(report) if line.startswith("FAIL")) if os.path.exists(report) else -1
                entry["clock"] = "pass" if status == 0 and failed == 0 else (
                    f"{failed} FAIL" if failed > 0 else f"status {status}")
    return figures


# The stage's progress is kept in STATE, so that HOLD_RESUME=1 goes on after a failed step
# without repeating the steps that ended.
state_path = os.path.join(work, "state.json")
table_path = os.path.join(work, "hold_stage.tsv")
endpoint_path = os.path.join(work, "hold_stage_endpoints.tsv")
buffer_path = os.path.join(work, "hold_stage_buffers.tsv")
cells_path = os.path.join(work, "hold_stage_cells.txt")
if os.environ.get("HOLD_RESUME") == "1" and os.path.exists(state_path):
    state = json.load(open(state_path))
    print(f"hold stage: going on from {state_path}")
else:
    for name in os.listdir(work):
        path = os.path.join(work, name)
        if os.path.isdir(path) and name.startswith("round_"):
            shutil.rmtree(path)
    state = {"measured": {}, "sessions": {}, "routed": {}}
    with open(buffer_path, "w") as out:
        out.write("round\tmode\tcorner\tendpoint\tslack_before\tslack_estimate\tbuffer\tcell\n")
    open(cells_path, "w").close()


def save():
    with open(state_path, "w") as out:
        json.dump(state, out, indent=1)


def key(mode, corner):
    return f"{mode}/{corner}"


def write_tables():
    with open(table_path, "w") as out, open(endpoint_path, "w") as endpoints:
        out.write("round\tmode\tcorner\tendpoints_under_6ps\tworst_hold_ps\tworst_setup_ps\tpins_over_300ps\t"
                  "worst_transition_ps\tbuffers_added\tclock_report\tdatabase\tminutes\n")
        endpoints.write("round\tmode\tcorner\tslack_ps\tendpoint\n")
        for round_number in sorted(state["measured"], key=int):
            measured = state["measured"][round_number]
            added = {}
            for session in state["sessions"].get(round_number, []):
                added[key(session["mode"], session["corner"])] = session["added"]
            for mode in MODES:
                for corner in CORNERS:
                    entry = measured["figures"][key(mode, corner)]
                    slews = [slew for _, _, slew in entry.get("slew", [])]
                    out.write(f"{round_number}\t{mode}\t{CORNER_NAMES[corner]}\t{len(entry['endpoints'])}\t"
                              f"{entry['worst_hold']:.2f}\t{entry['worst_setup']:.2f}\t"
                              f"{sum(1 for slew in slews if slew > SLEW_TARGET) if mode == 'func' else '-'}\t"
                              f"{max(slews) if slews else '-'}\t"
                              f"{added.get(key(mode, corner), 0)}\t{entry['clock']}\t{measured['database']}\t"
                              f"{measured['minutes']:.1f}\n")
                    for endpoint, slack in entry["endpoints"]:
                        endpoints.write(f"{round_number}\t{mode}\t{CORNER_NAMES[corner]}\t{slack:.2f}\t{endpoint}\n")


def measured(round_number, database, round_start):
    name = str(round_number)
    if name not in state["measured"]:
        figures = measure(database, round_number)
        state["measured"][name] = {"database": database, "minutes": (time.time() - round_start) / 60,
                                   "figures": {key(*item): entry for item, entry in figures.items()}}
        save()
    write_tables()
    figures = state["measured"][name]["figures"]
    for mode in MODES:
        line = ", ".join(f"{CORNER_NAMES[c]} {figures[key(mode, c)]['worst_hold']:+.2f} "
                         f"({len(figures[key(mode, c)]['endpoints'])} under)" for c in CORNERS)
        print(f"hold stage: round {round_number}, {mode}: hold {line}; setup at SS "
              f"{figures[key(mode, 'slow')]['worst_setup']:+.2f} ps; clock report "
              + " ".join(figures[key(mode, c)]["clock"] for c in CORNERS), flush=True)
    return figures


def under(figures):
    return sum(len(entry["endpoints"]) for entry in figures.values())


def slew_candidates(figures):
    """Pins over the pick on nets with a pin over the target at some corner: {pin: (net, slew)}."""
    pins = {}
    for entry in figures.values():
        for pin, net, slew in entry.get("slew", []):
            if pin not in pins or slew > pins[pin][1]:
                pins[pin] = (net, slew)
    over = {net for net, slew in pins.values() if slew > SLEW_TARGET}
    return {pin: value for pin, value in pins.items() if value[0] in over}


def over(figures):
    return sum(1 for _, slew in slew_candidates(figures).values() if slew > SLEW_TARGET)


started = time.time()
current = source
figures = measured(0, current, started)
start_setup = figures[key("func", "slow")]["worst_setup"]
round_number = 0
while (under(figures) or over(figures)) and round_number < ROUNDS:
    round_number += 1
    name = str(round_number)
    round_start = time.time()
    folder = os.path.join(work, f"round_{round_number}")
    os.makedirs(folder, exist_ok=True)
    spef = os.path.join(work, f"round_{round_number - 1}", f"{current}.spef")

    # endpoints under the target; the slow corner's sessions time setup at every one of them
    candidates = os.path.join(folder, "candidates.tsv")
    with open(candidates, "w") as out:
        for item, entry in sorted(figures.items()):
            mode, corner = item.split("/")
            for endpoint, slack in entry["endpoints"]:
                out.write(f"{mode}\t{endpoint}\t{corner}\t{slack:.2f}\n")
    slew_path = os.path.join(folder, "slew_candidates.tsv")
    with open(slew_path, "w") as out:
        for pin, (net, slew) in sorted(slew_candidates(figures).items()):
            out.write(f"{net}\t{pin}\t{slew:.2f}\n")
    slew_nets = len({net for net, _ in slew_candidates(figures).values()})
    sessions = state["sessions"].setdefault(name, [])
    done = {key(session["mode"], session["corner"]): session for session in sessions}
    for corner in CORNERS:
        for mode in MODES:
            mode_has = any(figures[key(mode, c)]["endpoints"] for c in CORNERS)
            slew_here = slew_nets > 0 and mode == "func" and corner == "slow"
            if not figures[key(mode, corner)]["endpoints"] and not (corner == "slow" and mode_has) \
                    and not slew_here:
                continue
            if key(mode, corner) in done:
                current = done[key(mode, corner)]["database"]
                continue
            database = f"5_5_hold_{round_number}_{len(sessions) + 1}"
            log = os.path.join(folder, f"repair_{mode}_{corner}.log")
            count = len(open(buffer_path).read().splitlines())
            must(orfs(corner, f"hold_{round_number}_repair_{mode}_{corner}", os.path.join(HERE, "hold_repair.tcl"),
                      log, HOLD_MODE=mode, HOLD_FROM=current, HOLD_TO=database, HOLD_SPEF=spef,
                      HOLD_ROUND=round_number, HOLD_TARGET=TARGET, HOLD_AIM=AIM, HOLD_BUFFER=BUFFER,
                      HOLD_PREFIX=PREFIX, HOLD_SETUP_COST=SETUP_COST, HOLD_SETUP_FLOOR=SETUP_FLOOR,
                      HOLD_CANDIDATES=candidates, HOLD_SETUP=os.path.join(folder, "setup"),
                      HOLD_LOG=buffer_path, HOLD_CELLS=cells_path,
                      HOLD_SLEW_CANDIDATES=slew_path if slew_here else os.path.join(folder, "no_slew.tsv"),
                      HOLD_SLEW_BUFFER=SLEW_BUFFER, HOLD_SLEW_PREFIX=SLEW_PREFIX),
                 f"repair of {mode} at {corner}", log)
            added = len(open(buffer_path).read().splitlines()) - count
            sessions.append({"mode": mode, "corner": corner, "database": database, "added": added})
            save()
            current = database
    new_cells = [line.split("\t")[6] for line in open(buffer_path).read().splitlines()[1:]
                 if line.split("\t")[0] == name]
    if not new_cells:
        print(f"hold stage: round {round_number} added no buffer, {under(figures)} endpoints stay under the target, "
              f"{over(figures)} pins over {SLEW_TARGET:.0f} ps of transition")
        break

    # the changed nets alone, with every other net held
    routed = f"5_5_hold_{round_number}"
    if name not in state["routed"]:
        round_cells = os.path.join(folder, "cells.txt")
        with open(round_cells, "w") as out:
            out.write("".join(f"{cell}\n" for cell in new_cells))
        log = os.path.join(folder, "held_route.log")
        env = dict(os.environ, HELD_ROUTE_THREADS=route_threads, CORNER_THREADS=str(threads),
                   HELD_ITERATIONS=str(ROUTE_ITERATIONS))
        with open(log, "w") as out:
            status = subprocess.run([sys.executable, os.path.join(PROJECT, "eco/held_route.py"), "route",
                                     os.path.join(results, current + ".odb"), round_cells,
                                     os.path.join(folder, "route"), os.path.join(results, routed + ".odb")],
                                    stdout=out, stderr=subprocess.STDOUT, env=env).returncode
        print(open(log).read().rstrip(), flush=True)
        must(status, "held route", log)
        state["routed"][name] = routed
        save()
    current = routed
    figures = measured(round_number, current, round_start)
    setup = figures[key("func", "slow")]["worst_setup"]
    if setup < SETUP_BUDGET or setup < start_setup - 1.0:
        raise SystemExit(f"hold stage: setup at SS in func mode is {setup:+.2f} ps "
                         f"(budget {SETUP_BUDGET:+.0f}, {start_setup:+.2f} before the stage)")

shutil.copyfile(os.path.join(results, current + ".odb"), os.path.join(results, target + ".odb"))
# The eco stage writes no SDC of its own, so the route's SDC, written under the target's name,
# stays; a source with an SDC gives it.
if os.path.exists(os.path.join(results, source + ".sdc")):
    shutil.copyfile(os.path.join(results, source + ".sdc"), os.path.join(results, target + ".sdc"))
elif not os.path.exists(os.path.join(results, target + ".sdc")):
    raise SystemExit(f"hold stage: neither {source}.sdc nor {target}.sdc is in {results}")
peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6
left = under(figures)
slew_left = over(figures)
buffers = len(open(cells_path).read().split())
print(f"hold stage: {round_number} rounds, {buffers} buffers, {left} endpoints under {TARGET:+.0f} ps, "
      f"{slew_left} pins over {SLEW_TARGET:.0f} ps of transition, "
      f"{(time.time() - started) / 60:.1f} minutes, largest session {peak:.1f} GB; {current} written as {target}")
print(open(table_path).read().rstrip())
if left:
    print(f"hold stage: {left} endpoints are left under {TARGET:+.0f} ps after {round_number} rounds "
          f"({endpoint_path})")
if slew_left:
    print(f"hold stage: {slew_left} pins are left over {SLEW_TARGET:.0f} ps of transition after {round_number} rounds")
