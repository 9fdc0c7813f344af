#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"reset_sites.py: {message}, so no copy is made")


# comments and strings turn to spaces, so that a name in them is never a site
def code_only(text):
    pattern = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"', re.S)
    return pattern.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def matching_parenthesis(code, start):
    depth = 0
    for index in range(start, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def main():
    parser = argparse.ArgumentParser(description="copy a module with every use of a reset on its own bit of a new port")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--reset", required=True, help="name of the reset port")
    parser.add_argument("--module", help="name the module must have")
    parser.add_argument("--header", help="file for a localparam with the count of sites")
    parser.add_argument("--constant", help="name of that localparam")
    arguments = parser.parse_args()
    if bool(arguments.header) != bool(arguments.constant):
        parser.error("--header and --constant go together")

    try:
        text = open(arguments.source).read()
    except OSError as error:
        fail(f"{arguments.source} cannot be read ({error.strerror})")
    code = code_only(text)
    reset = arguments.reset
    port = f"{reset}_site"

    # module header
    modules = list(re.finditer(r"\bmodule\s+(\w+)", code))
    if len(modules) != 1:
        fail(f"{arguments.source} holds {len(modules)} modules, not one")
    name = modules[0].group(1)
    if arguments.module and name != arguments.module:
        fail(f"{arguments.source} holds module {name}, not {arguments.module}")
    position = modules[0].end()
    parameters = re.match(r"\s*#\s*\(", code[position:])
    if parameters:
        position = matching_parenthesis(code, position + parameters.end() - 1) + 1
        if position == 0:
            fail(f"the parameter list of {name} does not close")
    opening = re.match(r"\s*\(", code[position:])
    if not opening:
        fail(f"no port list follows module {name}")
    opening_index = position + opening.end() - 1
    closing_index = matching_parenthesis(code, opening_index)
    if closing_index < 0 or not re.match(r"\s*;", code[closing_index + 1:]):
        fail(f"the port list of {name} does not close with );")
    body_start = closing_index + 1
    ending = code.find("endmodule", body_start)
    if ending < 0:
        fail(f"{name} has no endmodule")

    header = code[opening_index:closing_index]
    declaration = re.search(rf"^[ \t]*input\s+(?:(?:logic|wire)\s+)?{reset}\s*[,)\n]", header + "\n", re.M)
    if not declaration:
        fail(f"{name} has no scalar input port {reset}")
    if re.search(rf"\b{port}\b", code):
        fail(f"{name} already names {port}")
    if re.search(rf"\b(?:logic|wire|reg|input|output|inout)\b[^;]*\b{reset}\b\s*[;,=]", code[body_start:ending]):
        fail(f"{name} declares {reset} again in its body")

    # sites: every use of the name in the body that is not a port name after a dot
    sites = []
    for match in re.finditer(rf"\b{reset}\b", code[body_start:ending]):
        begin = body_start + match.start()
        before = code[:begin].rstrip()
        if before.endswith("."):
            continue
        sites.append(begin)
    if not sites:
        fail(f"{name} never reads {reset} in its body")

    lines = text.split("\n")
    print(f"{name}: {len(sites)} sites of {reset}")
    for index, begin in enumerate(sites):
        number = text.count("\n", 0, begin) + 1
        print(f"  {index:2d}  line {number:4d}  {lines[number - 1].strip()}")

    copy = text
    for index, begin in reversed(list(enumerate(sites))):
        copy = copy[:begin] + f"{port}[{index}]" + copy[begin + len(reset):]

    # the new port goes just ahead of the reset's own line, which keeps the list's commas right
    line_start = text.rfind("\n", 0, opening_index + declaration.start()) + 1
    indent = re.match(r"[ \t]*", text[line_start:]).group(0)
    width = f"[{len(sites) - 1}:0]"
    copy = copy[:line_start] + f"{indent}input  logic {width:<6} {port},\n" + copy[line_start:]

    with open(arguments.target, "w") as target:
        target.write(copy)
    if arguments.header:
        with open(arguments.header, "w") as header_file:
            header_file.write(f"localparam int {arguments.constant} = {len(sites)};\n")


main()
