import re

# Units broken down one level further
SPLIT_UNITS = ("u_estimator", "u_trellis", "u_formatter")
TOP_LEVEL = "(top level)"


def segments(name):
    # Dots inside brackets belong to the segment.
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def unit_of(name):
    # Instances are named u_*, generate scopes g_*. Cells that synthesis or
    # the layout added at the top have neither prefix.
    parts = segments(name.replace("\\", ""))
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return TOP_LEVEL
    unit = parts[0]
    if unit not in SPLIT_UNITS:
        return unit
    path = [unit]
    for part in parts[1:-1]:
        if part.startswith("g_"):
            path.append(re.sub(r"\[\d+\]", "[*]", part))
        elif part.startswith("u_"):
            path.append(part)
            return ".".join(path)
        else:
            break
    return unit
