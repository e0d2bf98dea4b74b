# Plain hand-off constraints of a mode and corner

import argparse
import os
import re
import sys

SIGNOFF_PROCEDURES = "/opt/signoff/sdc.tcl"
CORNER_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}

# Plain SDC commands
PLAIN_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_timing_derate", "set_case_analysis",
    "set_driving_cell", "set_load", "set_input_transition", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_clock_groups", "set_disable_timing", "set_input_delay",
    "set_output_delay", "set_units", "set_operating_conditions",
}
EXCEPTIONS = {"set_case_analysis", "set_max_delay", "set_min_delay", "set_false_path",
              "set_multicycle_path", "set_clock_groups", "set_disable_timing"}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}
DELAY_FLAGS = {"-clock_fall", "-level_sensitive", "-rise", "-fall", "-max", "-min", "-add_delay",
               "-network_latency_included", "-source_latency_included"}
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE]-?\d+)?$")


# Stop at a line that is not understood
class NotUnderstood(Exception):
    pass


# Split a command into words
def split_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text.startswith("{*}", index):
            index += 3
        depth = 0
        while index < len(text):
            char = text[index]
            if char in "\"\\;":
                raise NotUnderstood(f"the character {char} is not read here")
            if char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
                if depth < 0:
                    raise NotUnderstood("a bracket or brace closes that was not opened")
            elif char.isspace() and depth == 0:
                break
            index += 1
        if depth != 0:
            raise NotUnderstood("a bracket or brace is left open")
        words.append(text[start:index])
    return words


# Translate the project's constraints
class Translator:
    def __init__(self, arrivals):
        self.arrivals = arrivals
        self.variables = {}
        self.used = set()
        self.lines = []

    # Replace a variable, or check a query
    def plain_word(self, word, where):
        if word.startswith("{*}"):
            raise NotUnderstood(f"{where}: {word} is expanded")
        match = re.fullmatch(r"\$(\w+)", word)
        if match:
            name = match.group(1)
            if name not in self.variables:
                raise NotUnderstood(f"{where}: ${name} is not set")
            kind, value = self.variables[name]
            if kind == "reference":
                raise NotUnderstood(f"{where}: ${name} holds a reference clock and is not expanded")
            return value
        if word.startswith("{") and word.endswith("}"):
            return word
        if "$" in word:
            raise NotUnderstood(f"{where}: {word} has a variable inside")
        if word.startswith("["):
            self.check_query(word, where)
        elif "[" in word:
            raise NotUnderstood(f"{where}: {word} has a command inside")
        return word

    # Accept a query with plain arguments only
    def check_query(self, word, where):
        if not word.endswith("]"):
            raise NotUnderstood(f"{where}: {word} is not a whole query")
        inner = split_words(word[1:-1])
        if not inner or inner[0] not in QUERIES:
            raise NotUnderstood(f"{where}: {word} is not a plain object query")
        for argument in inner[1:]:
            braced = argument.startswith("{") and argument.endswith("}")
            if not braced and ("$" in argument or "[" in argument):
                raise NotUnderstood(f"{where}: {word} has a variable or command inside")

    # Keep a variable's value
    def read_set(self, words, where):
        if len(words) != 3:
            raise NotUnderstood(f"{where}: set takes a name and a value")
        name, value = words[1], words[2]
        if NUMBER.match(value):
            self.variables[name] = ("number", value)
            return
        match = re.fullmatch(r"\[at_mean_arrival (\w+)\]", value)
        if match:
            self.variables[name] = ("reference", match.group(1))
            return
        if value.startswith("["):
            self.check_query(value, where)
            self.variables[name] = ("query", value)
            return
        raise NotUnderstood(f"{where}: set {name} to {value}")

    # Name the clock of a mean arrival reference
    def reference_clock(self, word, where):
        match = re.fullmatch(r"\{\*\}(?:\$(\w+)|\[at_mean_arrival (\w+)\])", word)
        if not match:
            raise NotUnderstood(f"{where}: {word} is not a mean arrival reference")
        if match.group(1):
            kind, value = self.variables.get(match.group(1), (None, None))
            if kind != "reference":
                raise NotUnderstood(f"{where}: ${match.group(1)} holds no mean arrival reference")
            return value
        return match.group(2)

    # Write a port delay with its reference arrival
    # The timer adds the reference register's late arrival to a -max delay
    # and its early arrival to a -min one, and takes them off an output's.
    def translate_delay(self, words, where):
        clock = None
        options = set()
        output = [words[0]]
        positional = []
        index = 1
        while index < len(words):
            word = words[index]
            if word.startswith("{*}"):
                if clock is not None or "-clock" in output:
                    raise NotUnderstood(f"{where}: a reference beside another clock")
                clock = self.reference_clock(word, where)
                output.append(f"-clock {clock}")
            elif word in DELAY_FLAGS:
                options.add(word)
                output.append(word)
            elif word == "-clock":
                if clock is not None or index + 1 == len(words):
                    raise NotUnderstood(f"{where}: -clock with a reference or without a clock")
                output.extend([word, self.plain_word(words[index + 1], where)])
                index += 1
            elif word == "-reference_pin":
                raise NotUnderstood(f"{where}: a reference pin of its own cannot be written as a number")
            elif word.startswith("-") and not NUMBER.match(word):
                raise NotUnderstood(f"{where}: option {word}")
            else:
                positional.append(len(output))
                output.append(self.plain_word(word, where))
            index += 1
        if len(positional) != 2:
            raise NotUnderstood(f"{where}: a delay and a port list are expected")
        if clock is None:
            return [" ".join(output)]
        value = output[positional[0]]
        if not NUMBER.match(value):
            raise NotUnderstood(f"{where}: the delay {value} is not a number")
        transition = "fall" if "-clock_fall" in options else "rise"
        if (clock, transition) not in self.arrivals:
            raise NotUnderstood(f"{where}: no {transition} arrival of {clock} in the reference file")
        late, early, _pin = self.arrivals[(clock, transition)]
        self.used.add((clock, transition))
        sign = 1 if words[0] == "set_input_delay" else -1
        sides = [side for side in ("-max", "-min") if side in options]
        if not sides:
            # Split a delay that serves both sides, as each takes its own arrival
            at = positional[0]
            return [" ".join(output[:at] + [side] + [number(float(value) + sign * arrival)] + output[at + 1:])
                    for side, arrival in (("-max", late), ("-min", early))]
        if len(sides) == 2:
            raise NotUnderstood(f"{where}: -max and -min together")
        arrival = late if sides[0] == "-max" else early
        output[positional[0]] = number(float(value) + sign * arrival)
        return [" ".join(output)]

    # Add a line, with one blank line at most
    def emit(self, line):
        if line == "" and (not self.lines or self.lines[-1] == ""):
            return
        self.lines.append(line)

    # Translate a file and the project files it sources
    def read_file(self, path, first, seen):
        if path in seen:
            raise NotUnderstood(f"{path} sources itself")
        with open(path) as handle:
            text = handle.read().splitlines()
        dropped = False
        for number_, raw in enumerate(text, 1):
            where = f"{path}:{number_}"
            line = raw.strip()
            if line == "":
                # Keep a reason beside the command below a dropped line
                if not (dropped and self.lines and self.lines[-1].startswith("#")):
                    self.emit("")
                dropped = False
                continue
            dropped = False
            if line.startswith("#"):
                if number_ == 1 and first:
                    continue
                self.emit(line)
                continue
            words = split_words(line)
            command = words[0]
            if command == "source":
                if len(words) != 2:
                    raise NotUnderstood(f"{where}: source takes one file")
                if words[1] == SIGNOFF_PROCEDURES:
                    dropped = True
                    continue
                if os.path.isabs(words[1]) or not os.path.isfile(words[1]):
                    raise NotUnderstood(f"{where}: source {words[1]} is no file of the project")
                self.emit("")
                self.read_file(words[1], False, seen | {path})
                self.emit("")
            elif command == "set":
                self.read_set(words, where)
                dropped = True
            elif command in ("set_input_delay", "set_output_delay"):
                for translated in self.translate_delay(words, where):
                    self.emit(translated)
            elif command in PLAIN_COMMANDS:
                self.emit(" ".join([command] + [self.plain_word(word, where) for word in words[1:]]))
            else:
                raise NotUnderstood(f"{where}: {command} is not a plain SDC command")


# Write a time in ns
def number(value):
    text = f"{value:.6f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


# Read the reference arrivals
def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] != "reference" or fields[3] not in ("rise", "fall"):
                sys.exit(f"plain sdc: {path}:{number_}: cannot read {line.strip()}")
            try:
                arrivals[(fields[1], fields[3])] = (float(fields[4]), float(fields[5]), fields[2])
            except ValueError:
                sys.exit(f"plain sdc: {path}:{number_}: cannot read {line.strip()}")
    return arrivals


# Check the result
def check_output(lines):
    faults = []
    for index, line in enumerate(lines):
        if line == "" or line.startswith("#"):
            continue
        words = split_words(line)
        if words[0] not in PLAIN_COMMANDS:
            faults.append(f"line {index + 1}: {words[0]} is not a plain SDC command")
        for word in words[1:]:
            braced = word.startswith("{") and word.endswith("}")
            if word.startswith("{*}") or not braced and "$" in word or "at_mean_arrival" in word:
                faults.append(f"line {index + 1}: {word} is not plain")
        if words[0] in EXCEPTIONS:
            above = lines[index - 1] if index > 0 else ""
            below = lines[index + 1] if index + 1 < len(lines) else ""
            if not above.startswith("#") and not below.startswith("#"):
                faults.append(f"line {index + 1}: {words[0]} has no reason beside it")
    return faults


# Write the plain constraints
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("reference")
    parser.add_argument("corner", choices=sorted(CORNER_NAMES))
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Translate the mode's constraints with the files they source
    arrivals = read_arrivals(arguments.reference)
    translator = Translator(arrivals)
    with open(arguments.sdc) as handle:
        title = handle.readline().strip()
    if not title.startswith("#"):
        sys.exit(f"plain sdc: {arguments.sdc} begins with no title")
    try:
        translator.read_file(arguments.sdc, True, set())
    except NotUnderstood as fault:
        sys.exit(f"plain sdc: FAIL {fault}")
    while translator.lines and translator.lines[-1] == "":
        translator.lines.pop()
    while translator.lines and translator.lines[0] == "":
        translator.lines.pop(0)

    # Name the reference arrivals that the budgets hold
    corner = CORNER_NAMES[arguments.corner]
    head = [f"{title} at the {corner} corner", ""]
    if translator.used:
        head += [
            "# Budgets that count from a clock's mean register arrival hold that arrival",
            "# as a number. An input's -max has the late arrival added and its -min the",
            "# early one, and an output's -max has the late arrival taken off and its -min",
            f"# the early one. The arrivals differ by corner, so use this file at the {corner}",
            "# corner only. They are these, in ns after the clock edge:",
        ]
        for clock, transition in sorted(translator.used):
            late, early, pin = arrivals[(clock, transition)]
            edge = "falling edge" if transition == "fall" else "rising edge"
            head.append(f"#   {clock} {edge}, late {late:.6f}, early {early:.6f} ({pin})")
        head.append("")
    head += ["set_units -time ns -capacitance pF", "",
             "# Time early and late paths apart, as the derates need",
             "set_operating_conditions -analysis_type on_chip_variation", ""]
    tail = ["", "# Time the built clock trees", "set_propagated_clock [all_clocks]"]
    lines = head + translator.lines + tail

    faults = check_output(lines)
    if faults:
        for fault in faults:
            print(f"plain sdc: FAIL {fault}")
        sys.exit(f"plain sdc: {arguments.output} not written")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"plain sdc: {arguments.sdc} at {arguments.corner} to {arguments.output}, {len(lines)} lines, "
          f"mean arrivals of {', '.join(sorted({clock for clock, _ in translator.used})) or 'no clock'}")


main()
