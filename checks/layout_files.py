import os
import re
import subprocess


class ReadError(Exception):
    pass


def flow_settings(names, config="flow/config.tcl"):
    script = "source {%s}\n" % config
    script += "".join('puts "%s\\t$%s"\n' % (name, name) for name in names)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                                timeout=60)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        raise ReadError("cannot run tclsh on %s: %s" % (config, error))
    if result.returncode != 0:
        raise ReadError("cannot read %s: %s" % (config, result.stderr.strip()))
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    missing = [name for name in names if name not in settings]
    if missing:
        raise ReadError("%s sets no %s" % (config, ", ".join(missing)))
    return settings


# LEF
def read_masters(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReadError("no LEF at %s" % path)
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    master = masters.setdefault(words[1], {"class": None, "size": None})
                elif master is None:
                    continue
                elif words[0] == "CLASS" and master["class"] is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and master["size"] is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) == 2 and words[1] in masters:
                    master = None
    return masters


# DEF
def def_statements(path, sections):
    # Yields ("HEADER", line) for the lines ahead of the components, then each statement of
    # the named sections, and stops reading once they are all done.
    if not os.path.isfile(path):
        raise ReadError("no DEF at %s" % path)
    remaining = set(sections)
    section = None
    header = True
    parts = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                    header = False
                elif header:
                    if words[0] == "COMPONENTS":
                        header = False
                    else:
                        yield "HEADER", line.strip()
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                remaining.discard(section)
                section = None
                if not remaining:
                    return
                continue
            parts.append(line.strip())
            if line.rstrip().endswith(";"):
                statement = " ".join(parts)
                parts = []
                if statement.startswith("-"):
                    yield section, statement


def read_outline(lines):
    units = die = None
    rows = []
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
        match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                         line)
        if match:
            rows.append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
    if units is None or die is None:
        raise ReadError("the DEF gives no units or die area")
    return units, [value / units for value in die], rows
