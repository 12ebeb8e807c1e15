import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor


class ProbeError(Exception):
    pass


parser = argparse.ArgumentParser()
parser.add_argument("--make", default="make")
parser.add_argument("--makefile")
parser.add_argument("--sums", required=True)
parser.add_argument("--handoff", required=True)
parser.add_argument("--goal", default="handoff")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("views", nargs="+")
options = parser.parse_args()

# The views are stood in for by empty files in a scratch folder, so that the probe neither needs
# every read-back to pass nor writes into the build.
handoff = os.path.abspath(options.handoff)
scratch = tempfile.TemporaryDirectory(prefix="handoff_probe_")
stand_in = os.path.join(scratch.name, "handoff")
views = []
for view in options.views:
    relative = os.path.relpath(os.path.abspath(view), handoff)
    if relative.startswith(".."):
        raise SystemExit(f"dependency probe: {view} is not under {handoff}")
    views.append(os.path.join(stand_in, relative))
    os.makedirs(os.path.dirname(views[-1]), exist_ok=True)
    open(views[-1], "w").close()
session_dirs = [os.path.join(stand_in, "logs") + os.sep, os.path.join(stand_in, "work") + os.sep]
sums_dir = os.path.abspath(options.sums)


def make(arguments):
    command = shlex.split(options.make) + ["--no-print-directory"]
    if options.makefile:
        command += ["-f", options.makefile]
    command += arguments + [f"HANDOFF={stand_in}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        named = [word for index, word in enumerate(command) if word != "-o" and command[index - 1] != "-o"]
        raise ProbeError(f"{' '.join(named)} failed:\n{result.stderr.strip()}")
    return result.stdout.splitlines()


def shown(path):
    if path.startswith(stand_in + os.sep):
        return os.path.relpath(path.replace(stand_in, handoff, 1))
    return os.path.relpath(path) if path.startswith(os.getcwd() + os.sep) else path


def held(names):
    return ["-o", "FORCE"] + [argument for name in names for argument in ("-o", name)]


# Make's database gives each view's prerequisites and the makefile of its recipe, and names every
# content sum, including those not yet written (of a scratch makefile, say).
sums = {os.path.join(folder, name) for folder, _, names in os.walk(sums_dir) for name in names if name.endswith(".sha")}
prerequisites = {}
origins = {}
target = None
try:
    database = make(["-pn"] + held(views) + [options.goal])
except ProbeError as error:
    raise SystemExit(f"dependency probe: {error}")
for line in database:
    origin = re.match(r"#  recipe to execute \(from '(.+)', line \d+\):", line)
    if origin and target in views:
        origins[target] = os.path.abspath(origin.group(1))
    elif line and not line.startswith(("#", "\t")) and ":" in line and not re.match(r"\S+ (:|::|\?|\+)?= ", line):
        target, names = line.split(":", 1)
        names = names.replace("|", " ").split()
        sums.update(name for name in names if name.startswith(sums_dir + os.sep))
        if target in views:
            prerequisites[target] = names
for view in views:
    if view not in origins:
        raise SystemExit(f"dependency probe: no recipe for {shown(view)} in the database of make")
sums = sorted(sums)


# files named by the recipe of a view
def named_file(word, view):
    path = os.path.abspath(word)
    if path == view or any(path.startswith(folder) for folder in session_dirs):
        return None
    if os.path.isfile(path):
        return path
    if "/" in word:
        raise ProbeError(f"the recipe of {shown(view)} names {shown(path)}, which does not exist")
    return None


def recipe_inputs(view, lines):
    found = set()
    for line in lines:
        if line.startswith(("mkdir -p ", "echo ")):
            continue
        words = shlex.split(line)
        if words[0] == "cp" and len(words) == 3:
            found.add(named_file(words[1], view))
            continue
        session = re.search(r"status=0; (.+?) > \$log 2>&1", line)
        if not session:
            raise ProbeError(f"unparsed recipe line of {shown(view)}: {line}")
        words = shlex.split(session.group(1))
        while words and re.match(r"[A-Za-z_]\w*=", words[0]):
            found.update(named_file(value, view) for value in words.pop(0).split("=", 1)[1].split())
        found.update(named_file(word, view) for word in words[1:])
    found.discard(None)
    return found


# files that the scripts and constraints source or import in turn
def followed(path, found):
    if path in found:
        return
    found.add(path)
    with open(path, errors="replace") as source:
        text = source.read()
    folder = os.path.dirname(path)
    if path.endswith((".tcl", ".sdc")):
        for argument in re.findall(r"^\s*source\s+(.+?)\s*$", text, re.M):
            beside = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (.+)\]", argument)
            if beside:
                sourced = os.path.normpath(os.path.join(folder, *beside.group(1).split()))
            elif re.fullmatch(r"[\w./-]+", argument):
                sourced = os.path.abspath(argument)
            else:
                raise ProbeError(f"can't follow 'source {argument}' in {shown(path)}")
            if not os.path.isfile(sourced):
                raise ProbeError(f"{shown(path)} sources {sourced}, which does not exist")
            followed(sourced, found)
    elif path.endswith(".py"):
        for module in re.findall(r"^\s*(?:from|import)\s+(\w+)", text, re.M):
            if os.path.isfile(os.path.join(folder, module + ".py")):
                followed(os.path.join(folder, module + ".py"), found)


# The sum of the changed file, or the changed view, is the one thing not held old. FORCE is held
# too, or a dry run would redo every sum and so every stage.
def reruns(view, own, changed):
    kept = changed if changed in views else os.path.join(sums_dir, changed.lstrip("/")) + ".sha"
    others = [name for name in sums + views if name not in (view, kept)]
    return own <= set(make(["-n"] + held(others) + ["-W", changed, options.goal]))


try:
    with ThreadPoolExecutor(options.jobs) as pool:
        recipes = dict(zip(views, pool.map(
            lambda view: make(["-n", "-B"] + held(prerequisites[view]) + [view]), views)))
        inputs = {}
        for view in views:
            own = {line for line in recipes[view] if view in line}
            if not own:
                raise ProbeError(f"no recipe line of {shown(view)} names it")
            found = set()
            for path in sorted(recipe_inputs(view, recipes[view])) + [origins[view]]:
                followed(path, found)
            inputs[view] = (own, sorted(found, key=shown))
        pairs = [(view, path) for view in views for path in inputs[view][1]]
        results = list(pool.map(lambda pair: reruns(pair[0], inputs[pair[0]][0], pair[1]), pairs))
except ProbeError as error:
    raise SystemExit(f"dependency probe: {error}")

rows = [(shown(path), os.path.relpath(view, stand_in), "yes" if rerun else "no")
        for (view, path), rerun in zip(pairs, results)]
header = ("input", "rule", "reruns")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
for row in [header] + rows:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())

missed = [row for row in rows if row[2] == "no"]
for path, rule, _ in missed:
    print(f"dependency probe: {rule} does not rerun when {path} changes")
print(f"dependency probe: {len(rows)} inputs of {len(views)} read-backs, {len(rows) - len(missed)} rerun, "
      f"{len(missed)} missed")
sys.exit(1 if missed else 0)
