import re

HEADER = "instance master pin old_net new_net"
LINE = re.compile(r"^(spare_\S+) (sg13g2_\w+) (\w+) (\S+) (\S+)$")


def read(path):
    """Used spares of an ECO as {instance: {"master": MASTER, "pins": {PIN: (OLD, NEW)}}}."""
    used = {}
    if not path:
        return used
    with open(path, encoding="utf-8") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[0].strip() != HEADER:
        raise SystemExit("%s: the first line is not '%s'" % (path, HEADER))
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            raise SystemExit("%s:%d: not a used-spare line: %r" % (path, number, line))
        name, master, pin, old, new = match.groups()
        entry = used.setdefault(name, {"master": master, "pins": {}})
        if entry["master"] != master:
            raise SystemExit("%s:%d: %s is listed as %s and as %s" % (path, number, name, entry["master"], master))
        entry["pins"][pin] = (old, new)
    if not used:
        raise SystemExit("%s: no used spare is listed" % path)
    return used


def is_register(master):
    return master.startswith(("sg13g2_sdf", "sg13g2_df"))
