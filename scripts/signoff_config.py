import re
import tomllib


class ConfigError(Exception):
    pass


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value
    return into


def load(path, variant=None):
    # Includes are read as sign-off reads them: each may name an entry of [vars], and the variant
    # of the run replaces its default. Tables of every file are merged and lists of tables joined.
    try:
        settings = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ConfigError("cannot read %s: %s" % (path, error))
    variables = dict(settings.get("vars", {}))
    if variant:
        variables["variant"] = variant
    included = settings.pop("include", [])
    merged = {}
    for name in [included] if isinstance(included, str) else included:
        name = re.sub(r"\$(\w+)", lambda found: str(variables.get(found.group(1), found.group(0))), name)
        merge(merged, load(name, variant))
    return merge(merged, settings)
