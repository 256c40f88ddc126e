# Enable faults of the clock gates: copies of the RTL with one enable held, and their verdicts
import argparse
import csv
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

GATE_MODULE = "giu_icg"
HELD = {"on": "1'b1", "off": "1'b0"}
COMPARE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "trace_compare.tcl")
UNIT_SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "unit", "run_core.sh")


class ParseError(Exception):
    pass


# Source text with comments and strings blanked
# Offsets and line breaks stay where they are, so positions found in the blanked text hold in the real one.
def blank_comments(text):
    characters = list(text)
    length = len(text)

    def blank(start, stop):
        for index in range(start, stop):
            if characters[index] != "\n":
                characters[index] = " "

    index = 0
    while index < length:
        if text.startswith("//", index):
            stop = text.find("\n", index)
            stop = length if stop < 0 else stop
        elif text.startswith("/*", index):
            stop = text.find("*/", index + 2)
            stop = length if stop < 0 else stop + 2
        elif text[index] == '"':
            stop = index + 1
            while stop < length and text[stop] not in '"\n':
                stop += 2 if text[stop] == "\\" else 1
            stop = min(stop + 1, length)
        else:
            index += 1
            continue
        blank(index, stop)
        index = stop
    return "".join(characters)


def skip_space(text, index):
    while index < len(text) and text[index].isspace():
        index += 1
    return index


def closing_parenthesis(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ParseError("no closing parenthesis")


IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*|\\\S+")


# Span of the expression in the .en(...) connection of one port list
def enable_span(text, start, stop):
    spans = []
    index = start
    named = False
    while index < stop:
        character = text[index]
        if character == "(":
            index = closing_parenthesis(text, index) + 1
            continue
        if character == ".":
            named = True
            name = IDENTIFIER.match(text, skip_space(text, index + 1))
            if name is None:
                raise ParseError("a port name must follow '.'")
            index = skip_space(text, name.end())
            if name.group() == "en":
                if index >= stop or text[index] != "(":
                    raise ParseError("the en port has no parenthesized connection")
                closing = closing_parenthesis(text, index)
                if not text[index + 1:closing].strip():
                    raise ParseError("the en port is left open")
                spans.append((index + 1, closing))
            continue
        index += 1
    if not named:
        raise ParseError("ports are connected by position")
    if len(spans) != 1:
        raise ParseError("%d connections of the en port" % len(spans))
    return spans[0]


# Instance texts of the gate module in one source file
def gate_instances(path):
    with open(path) as source:
        text = source.read()
    blanked = blank_comments(text)
    instances = []
    for match in re.finditer(r"\b%s\b" % GATE_MODULE, blanked):
        line = text.count("\n", 0, match.start()) + 1
        previous = re.search(r"(\w+)\s*$", blanked[:match.start()])
        if previous and previous.group(1) == "module":
            continue
        try:
            index = skip_space(blanked, match.end())
            if blanked.startswith("#", index):
                index = skip_space(blanked, index + 1)
                if not blanked.startswith("(", index):
                    raise ParseError("no parameter list after '#'")
                index = closing_parenthesis(blanked, index) + 1
            while True:
                name = IDENTIFIER.match(blanked, skip_space(blanked, index))
                if name is None:
                    raise ParseError("no instance name")
                index = skip_space(blanked, name.end())
                if blanked.startswith("[", index):
                    index = skip_space(blanked, blanked.index("]", index) + 1)
                if not blanked.startswith("(", index):
                    raise ParseError("no port list after %s" % name.group())
                closing = closing_parenthesis(blanked, index)
                start, stop = enable_span(blanked, index + 1, closing)
                instances.append({"line": text.count("\n", 0, name.start()) + 1,
                                  "instance": name.group(),
                                  "enable": " ".join(text[start:stop].split()),
                                  "span": [start, stop]})
                index = skip_space(blanked, closing + 1)
                if blanked.startswith(",", index):
                    index += 1
                    continue
                if blanked.startswith(";", index):
                    break
                raise ParseError("no ';' after the port list of %s" % name.group())
        except (ParseError, ValueError) as error:
            raise ParseError("%s:%d: cannot read the %s instance: %s" % (path, line, GATE_MODULE, error))
    return text, instances


# Copies with one enable held
def make_copies(arguments):
    folder = arguments.folder
    design = os.path.join(folder, "unmodified", "design")
    rtl = os.path.join(design, "rtl")
    gates = []
    try:
        for file_name in sorted(os.listdir(rtl)):
            if not file_name.endswith(".v"):
                continue
            text, instances = gate_instances(os.path.join(rtl, file_name))
            counts = {}
            for instance in instances:
                counts[instance["instance"]] = counts.get(instance["instance"], 0) + 1
            for instance in instances:
                name = "%s.%s" % (file_name[:-2], re.sub(r"\W", "_", instance["instance"]))
                if counts[instance["instance"]] > 1:
                    name += ".%d" % instance["line"]
                gates.append(dict(instance, file=file_name, name=name, text=text))
    except (OSError, ParseError) as error:
        sys.exit("ENABLE FAULTS FAIL: %s" % error)
    if not gates:
        sys.exit("ENABLE FAULTS FAIL: no %s instance in %s" % (GATE_MODULE, rtl))

    if arguments.gates:
        keys = ["%s:%s" % (gate["file"], gate["instance"]) for gate in gates]
        for wanted in arguments.gates:
            if wanted not in keys:
                sys.exit("ENABLE FAULTS FAIL: no gate %s (FILE:INSTANCE) in %s" % (wanted, rtl))
        gates = [gate for gate, key in zip(gates, keys) if key in arguments.gates]

    # Held-on copies first, since an equal one makes every run
    names = []
    for mode, value in HELD.items():
        for gate in gates:
            copy = "%s.%s" % (gate["name"], mode)
            shutil.copytree(design, os.path.join(folder, copy, "design"))
            start, stop = gate["span"]
            with open(os.path.join(folder, copy, "design", "rtl", gate["file"]), "w") as target:
                target.write(gate["text"][:start] + value + gate["text"][stop:])
            names.append(copy)
    for gate in gates:
        del gate["text"]
        del gate["span"]

    with open(os.path.join(folder, "gates.json"), "w") as listing:
        json.dump({"started": time.time(), "gates": gates}, listing, indent=1)
    with open(os.path.join(folder, "copies.txt"), "w") as listing:
        listing.write(" ".join(names) + "\n")
    print("%d instance texts of %s, %d copies" % (len(gates), GATE_MODULE, len(names)))


# What one run left behind: status, start, bench verdict, simulator errors
def run_facts(folder, run, error_line):
    facts = {"status": None, "log": False, "started": False, "verdict": "", "error": ""}
    try:
        with open(os.path.join(folder, run + ".status")) as status:
            facts["status"] = status.read().strip()
    except OSError:
        pass
    try:
        with open(os.path.join(folder, run + ".trace")) as trace:
            facts["started"] = trace.readline().startswith("ports ")
    except OSError:
        pass
    try:
        with open(os.path.join(folder, run + ".log"), errors="replace") as log:
            facts["log"] = True
            for line in log:
                line = line.rstrip("\n")
                if re.match(r"BENCH (PASS|FAIL)", line) and not facts["verdict"]:
                    facts["verdict"] = line
                elif re.search(error_line, line) and not facts["error"]:
                    facts["error"] = line
    except OSError:
        pass
    return facts


# Length of a run in clk cycles, from the end line of its trace
def run_length(folder, run):
    try:
        with open(os.path.join(folder, run + ".trace"), "rb") as trace:
            trace.seek(max(0, os.path.getsize(trace.name) - 200))
            match = re.search(rb"\nend (\d+) \d+ [0-9.]+\n?$", trace.read())
            return int(match.group(1)) if match else sys.maxsize
    except OSError:
        return sys.maxsize


# A run that finished on the unmodified RTL can be compared, and one that passed there can catch a fault
def finished_unmodified(facts):
    return facts["status"] == "0" and facts["started"] and facts["verdict"] != ""


def passes_unmodified(facts):
    return finished_unmodified(facts) and facts["verdict"] == "BENCH PASS"


# A run catches the fault when it fails, ends without a verdict or hangs
def catch_reason(facts, seconds):
    status = facts["status"]
    if status is None or not facts["log"]:
        return "", "no simulator status or log"
    if status == "124":
        return "timed out after %s s" % seconds, ""
    if not facts["started"]:
        return "", "the copy did not compile or start (exit status %s)" % status
    if status != "0":
        if facts["error"]:
            return facts["error"], ""
        return "", "exit status %s without an error message from the simulator" % status
    if facts["verdict"].startswith("BENCH FAIL"):
        return facts["verdict"], ""
    if not facts["verdict"]:
        return "no BENCH PASS line", ""
    return "", ""


# Held on, a run must start and match the unmodified ports
def held_on_problem(facts, verdict):
    if facts["status"] is None or not facts["log"]:
        return "no simulator status or log"
    if not facts["started"] and facts["status"] != "124":
        return "the copy did not compile or start (exit status %s)" % facts["status"]
    if verdict is None:
        return "no line of the trace comparison"
    return ""


# Port comparison of one copy with the unmodified RTL, run by run
def compare_traces(folder, copy, runs, ports_only, qualified=False):
    command = ["tclsh", COMPARE_SCRIPT] + (["-ports"] if ports_only else []) + (["-qualified"] if qualified else [])
    command += [os.path.join(folder, "unmodified"), os.path.join(folder, copy)] + runs
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    verdicts = {}
    for index, line in enumerate(lines):
        match = re.match(r"TRACE (PASS|FAIL) (\w+): (.*)$", line)
        if match and match.group(2) in runs:
            details = [line]
            for following in lines[index + 1:]:
                if not following.startswith("  "):
                    break
                details.append(following.strip())
            verdicts[match.group(2)] = {"alike": match.group(1) == "PASS",
                                        "differs": match.group(3).startswith("first difference at"),
                                        "text": "; ".join(details)}
    finished = any(re.match(r"TRACE (PASS|FAIL): ", line) for line in lines)
    if result.returncode not in (0, 1) or not finished:
        problem = "the trace comparison ended with status %d: %s" % (
            result.returncode, (result.stderr.strip() or result.stdout.strip())[-300:])
        return {}, problem
    return verdicts, ""


# One copy: its runs, shortest first, until its verdict is settled
# Either copy stops at the first run that catches it, and runs last what fails on the unmodified RTL,
# since that can only show the ports. A held-on copy that no run catches runs everything, so that its
# ports are compared in every run.
def run_copy(arguments):
    folder = arguments.folder
    copy = arguments.copy
    mode = copy.rsplit(".", 1)[-1]
    if mode not in HELD:
        sys.exit("ENABLE FAULTS FAIL: copy %s is neither held on nor held off" % copy)
    unmodified = os.path.join(folder, "unmodified")
    reference = {run: run_facts(unmodified, run, arguments.error_line) for run in arguments.runs}
    usable = [run for run in arguments.runs if finished_unmodified(reference[run])]
    catching = [run for run in usable if passes_unmodified(reference[run])]
    order = sorted(usable, key=lambda run: (run not in catching, run_length(unmodified, run)))

    result = {"done": [], "facts": {}, "compare": {}, "problems": []}
    for run in order:
        made = subprocess.run(shlex.split(arguments.make) + [os.path.join(folder, copy, run + ".status")])
        if made.returncode != 0:
            result["problems"].append("%s: make ended with status %d" % (run, made.returncode))
            break
        facts = run_facts(os.path.join(folder, copy), run, arguments.error_line)
        # Held on, data outputs count only where the interface gives them meaning
        verdicts, problem = compare_traces(folder, copy, [run], mode == "off", mode == "on")

        # The traces are large and the comparison holds what they showed
        trace = os.path.join(folder, copy, run + ".trace")
        if os.path.exists(trace):
            os.remove(trace)

        result["done"].append(run)
        result["facts"][run] = facts
        result["compare"][run] = verdicts.get(run)
        if problem:
            result["problems"].append("%s: %s" % (run, problem))
            break
        if arguments.every_run:
            continue
        if mode == "on" and held_on_problem(facts, verdicts.get(run)):
            break
        if run in catching and any(catch_reason(facts, arguments.seconds)):
            break

    with open(os.path.join(folder, copy, "result.json"), "w") as output:
        json.dump(result, output, indent=1)


# Held on, a gate that only saves power gives the unmodified ports in every run ("equal"). A gate that
# is also the group's load enable changes the function, which some run must catch; one whose ports
# differ with no run failing is a survivor ("different").
def held_on_verdict(result, usable, catching, seconds):
    problems = list(result["problems"])
    differences = []
    caught = []
    for run in result["done"]:
        verdict = result["compare"][run]
        problem = held_on_problem(result["facts"][run], verdict)
        if problem:
            problems.append("%s: %s" % (run, problem))
            continue
        if not verdict["alike"]:
            differences.append(verdict["text"])
        if run in catching:
            reason, problem = catch_reason(result["facts"][run], seconds)
            if problem:
                problems.append("%s: %s" % (run, problem))
            elif reason:
                caught.append((run, reason))
    if not problems and not caught and not set(usable) <= set(result["done"]):
        problems.append("only %d of %d runs ran" % (len(result["done"]), len(usable)))
    if problems:
        return "not run", problems, differences
    if caught:
        return "caught by " + " ".join(run for run, _ in caught), [], differences
    return ("different" if differences else "equal"), [], differences


def held_off_verdict(result, catching, seconds):
    problems = list(result["problems"])
    caught = []
    for run in result["done"]:
        if run in catching:
            reason, problem = catch_reason(result["facts"][run], seconds)
            if problem:
                problems.append("%s: %s" % (run, problem))
            elif reason:
                caught.append((run, reason))

    # Ports, in the runs that ran
    differing = []
    uncompared = []
    for run in result["done"]:
        verdict = result["compare"][run]
        if verdict and verdict["alike"]:
            continue
        if verdict and verdict["differs"]:
            differing.append(verdict["text"])
        elif result["facts"][run]["status"] == "124":
            uncompared.append(run)
        else:
            problems.append("%s: ports not compared (%s)" % (run, verdict["text"] if verdict else "no line"))
    if differing:
        differs = "yes"
    elif uncompared or problems:
        differs = "unknown"
    else:
        differs = "no"

    if not problems and not caught and not set(catching) <= set(result["done"]):
        problems.append("only %d of the %d runs that can catch it ran" % (
            len(set(catching) & set(result["done"])), len(catching)))
    if problems:
        return "not run", differs, problems, caught, differing
    if caught:
        return "caught by " + " ".join(run for run, _ in caught), differs, [], caught, differing
    return "survived", differs, [], caught, differing


# Table of every gate
def write_table(arguments):
    folder = arguments.folder
    runs = arguments.runs
    units = {}
    for entry in arguments.unit or []:
        gate, _, testbench = entry.partition("=")
        if not testbench:
            sys.exit("ENABLE FAULTS FAIL: --unit %s is not FILE:INSTANCE=TESTBENCH" % entry)
        units[gate] = testbench
    lines = []
    details = []
    problems = []

    try:
        with open(os.path.join(folder, "gates.json")) as listing:
            listing = json.load(listing)
    except (OSError, ValueError) as error:
        sys.exit("ENABLE FAULTS FAIL: no list of gates (%s)" % error)
    gates = listing["gates"]
    if not gates or not runs:
        sys.exit("ENABLE FAULTS FAIL: no gates or no bench runs")

    # Runs on the unmodified RTL
    usable = []
    catching = []
    for run in runs:
        facts = run_facts(os.path.join(folder, "unmodified"), run, arguments.error_line)
        status = facts["status"]
        if status is None or not facts["log"]:
            problems.append("unmodified %s: no simulator status or log" % run)
        elif status == "124":
            problems.append("unmodified %s: timed out after %s s" % (run, arguments.seconds))
        elif not facts["started"]:
            problems.append("unmodified %s: did not compile or start (exit status %s)" % (run, status))
        elif status != "0":
            problems.append("unmodified %s: exit status %s (%s), so no copy can be compared in this run"
                            % (run, status, facts["error"] or "no error message"))
        elif not facts["verdict"]:
            problems.append("unmodified %s: no bench verdict" % run)
        elif passes_unmodified(facts):
            usable.append(run)
            catching.append(run)
        else:
            usable.append(run)
            lines.append("Note: %s fails on the unmodified RTL, so it cannot catch a fault (%s)"
                         % (run, facts["verdict"]))
    lines.append("Runs that can catch a fault: %s" % (" ".join(catching) or "none"))
    if len(usable) < len(runs):
        lines.append("The verdicts below rest on the %d runs that finished on the unmodified RTL" % len(usable))
    if not catching:
        problems.append("no bench run passes on the unmodified RTL")
    lines.append("")

    # Gates
    rows = []
    different = []
    survivors = []
    unrun = []
    for gate in gates:
        label = "%s:%d %s" % (gate["file"], gate["line"], gate["instance"])
        results = {}
        for mode in HELD:
            try:
                with open(os.path.join(folder, "%s.%s" % (gate["name"], mode), "result.json")) as result:
                    results[mode] = json.load(result)
            except (OSError, ValueError) as error:
                results[mode] = None
                problems.append("%s held %s: no result (%s)" % (label, mode, error))
        if None in results.values():
            rows.append([gate["file"], gate["line"], gate["instance"], "not run", "not run", "unknown",
                         gate["enable"]])
            unrun.append(label)
            continue

        held_on, on_problems, differences = held_on_verdict(results["on"], usable, catching, arguments.seconds)
        held_off, differs, off_problems, caught, differing = held_off_verdict(
            results["off"], catching, arguments.seconds)

        # A fault that no bench run reaches may be caught by the unit testbench named for it
        unit = units.get("%s:%s" % (gate["file"], gate["instance"]))
        if held_off == "survived" and unit:
            copy_rtl = os.path.join(folder, "%s.off" % gate["name"], "design", "rtl")
            environment = dict(os.environ, RTL_DIR=copy_rtl,
                               BUILD_DIR=os.path.join(folder, "%s.off" % gate["name"], "unit"))
            ran = subprocess.run([UNIT_SCRIPT, unit], capture_output=True, text=True, env=environment)
            output = (ran.stdout + ran.stderr).strip().splitlines()
            if ran.returncode != 0 and any(line == "FAIL %s" % unit for line in output):
                held_off = "caught by unit " + unit
                caught.append((unit, output[-2] if len(output) > 1 else output[-1]))
            elif ran.returncode != 0:
                off_problems.append("unit testbench %s did not run: %s" % (unit, " / ".join(output[-3:])))
        rows.append([gate["file"], gate["line"], gate["instance"], held_on, held_off, differs, gate["enable"]])
        lines.append("%-34s held on %-24s held off %-30s ports %s"
                     % (label, held_on, held_off, differs))

        details.append("%s, enable %s" % (label, gate["enable"]))
        details.append("  held on: %s after %s" % (held_on.split(" by ")[0], " ".join(results["on"]["done"])))
        details += ["    %s" % text for text in differences]
        details.append("  held off: %s after %s" % (held_off.split(" by ")[0], " ".join(results["off"]["done"])))
        details += ["    %s: %s" % (run, reason) for run, reason in caught]
        details.append("  held off, ports differ: %s" % differs)
        details += ["    %s" % text for text in differing]
        for problem in on_problems:
            problems.append("%s held on: %s" % (label, problem))
        for problem in off_problems:
            problems.append("%s held off: %s" % (label, problem))
        if held_on == "different":
            different.append(label)
        if held_off == "survived":
            survivors.append(label + (" (ports differ)" if differs == "yes" else ""))
        if on_problems or off_problems:
            unrun.append(label)

    with open(os.path.join(folder, "faults.csv"), "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["file", "line", "instance", "held on", "held off", "trace differs", "enable"])
        writer.writerows(rows)

    # Summary
    minutes, seconds = divmod(int(time.time() - listing["started"]), 60)
    lines.append("")
    for problem in problems:
        lines.append("NOT RUN %s" % problem)
    if different:
        lines.append("Held on, ports differ and no run fails: %s" % ", ".join(different))
    if survivors:
        lines.append("Survivors: %s" % ", ".join(survivors))
    failed = bool(problems or different or survivors)
    lines.append("ENABLE FAULTS %s: %d instance text%s, held on %d equal, %d caught and %d different, held off %d"
                 " caught and %d survived, %d not run, in %d min %02d s (table %s)"
                 % ("FAIL" if failed else "PASS", len(gates), "" if len(gates) == 1 else "s",
                    sum(row[3] == "equal" for row in rows), sum(row[3].startswith("caught") for row in rows),
                    len(different),
                    sum(row[4].startswith("caught") for row in rows), len(survivors), len(unrun),
                    minutes, seconds, os.path.join(folder, "faults.csv")))
    with open(os.path.join(folder, "report.txt"), "w") as output:
        output.write("\n".join(details + [""] + lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    copies = commands.add_parser("copies")
    copies.add_argument("folder")
    copies.add_argument("gates", nargs="*", help="FILE:INSTANCE, every instance text if none")
    copies.set_defaults(action=make_copies)
    copy = commands.add_parser("copy")
    copy.add_argument("--make", required=True, help="command that makes a run's status file")
    copy.add_argument("--error-line", required=True)
    copy.add_argument("--seconds", required=True)
    copy.add_argument("--every-run", action="store_true", help="no stop once the verdict is settled")
    copy.add_argument("folder")
    copy.add_argument("copy")
    copy.add_argument("runs", nargs="+")
    copy.set_defaults(action=run_copy)
    table = commands.add_parser("table")
    table.add_argument("--error-line", required=True)
    table.add_argument("--seconds", required=True)
    table.add_argument("--unit", action="append", help="FILE:INSTANCE=TESTBENCH, a unit testbench that may catch it held off")
    table.add_argument("folder")
    table.add_argument("runs", nargs="+")
    table.set_defaults(action=write_table)
    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
