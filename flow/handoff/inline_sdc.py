# Self-contained copy of a mode's constraints

import os
import re
import sys


def inline(path, seen):
    if path in seen:
        sys.exit(f"inline sdc: {path} sources itself")
    lines = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*source\s+(\S+)\s*$", line)
            if not match or os.path.isabs(match.group(1)):
                lines.append(line)
                continue
            # Put a project file in place of the line that sources it
            name = match.group(1)
            if not os.path.isfile(name):
                sys.exit(f"inline sdc: {path} sources {name}, which is missing")
            lines.append(f"# {name}\n")
            lines.extend(inline(name, seen | {path}))
            lines.append(f"# end of {name}\n")
    return lines


source, output = sys.argv[1:3]
lines = inline(source, set())
outside = [line.strip() for line in lines if re.match(r"\s*source\s+/", line)]
with open(output, "w") as handle:
    handle.writelines(lines)
print(f"inline sdc: {source} to {output}, {len(lines)} lines, still sourced: {', '.join(outside) or 'nothing'}")
