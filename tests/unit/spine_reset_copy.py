#!/usr/bin/env python3

import argparse
import re
import sys

SUFFIX = "_spine"
COPIED = ("feo_skid", "feo_ingress", "feo_xbar")

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\"|[A-Za-z_$][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|"
                   r"\d+|&&|\|\||==|!=|<=|>=|<<|>>|\S", re.S)


class CopyError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        value = match.group(0)
        if value.startswith("//") or value.startswith("/*"):
            continue
        yield value, match.start(), match.end()


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def matching(items, index, opening, closing):
    depth = 0
    for k in range(index, len(items)):
        if items[k][0] == opening:
            depth += 1
        elif items[k][0] == closing:
            depth -= 1
            if depth == 0:
                return k
    raise CopyError(f"no {closing} matches the {opening} at token {index}")


def literal(value):
    match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", value)
    if not match:
        return value
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    return str(int(match.group(3).replace("_", ""), base))


# value of a parameter expression, None where it names something unknown
def evaluate(expression, values):
    words = [literal(word) for word, _, _ in tokens(expression)]
    python = []
    for word in words:
        if word == "&&":
            python.append(" and ")
        elif word == "||":
            python.append(" or ")
        elif word == "!":
            python.append(" not ")
        elif word == "/":
            python.append("//")
        elif re.fullmatch(r"[A-Za-z_]\w*", word):
            if word not in values:
                return None
            python.append(f"({values[word]})")
        elif re.fullmatch(r"[\d()+\-*%<>=!]+|==|!=|<=|>=|<<|>>", word):
            python.append(word)
        else:
            return None
    try:
        return int(eval("".join(python), {"__builtins__": {}}, {}))
    except Exception:
        return None


class Module:
    def __init__(self, name, text, source):
        self.name = name
        self.source = source
        self.text = text
        match = re.search(rf"^module\s+{name}\b", text, re.M)
        if not match:
            raise CopyError(f"module {name} is not found in {source}")
        self.start = match.start()
        items = list(tokens(text[match.start():]))
        items = [(word, begin + match.start(), end + match.start()) for word, begin, end in items]
        k = 2
        self.defaults = {}
        if items[k][0] == "#":
            close = matching(items, k + 1, "(", ")")
            header = text[items[k + 1][2]:items[close][1]]
            for found in re.finditer(r"parameter\s+(?:int|bit|logic)?\s*(?:\[[^]]*\]\s*)?(\w+)\s*=\s*([^,]+)", header):
                self.defaults[found.group(1)] = found.group(2).strip()
            k = close + 1
        if items[k][0] != "(":
            raise CopyError(f"the port list of {name} is not found in {source}")
        close = matching(items, k, "(", ")")
        if items[close + 1][0] != ";":
            raise CopyError(f"the port list of {name} does not end with ); in {source}")
        self.ports_end = items[close][1]
        self.body_start = items[close + 1][2]
        ends = [item for item in items if item[0] == "endmodule"]
        if not ends:
            raise CopyError(f"{name} has no endmodule in {source}")
        self.body_end = ends[0][1]
        self.items = [item for item in items if self.body_start <= item[1] < self.body_end]
        ports = text[items[k][2]:self.ports_end]
        if not re.search(r"\binput\s+logic\s+rst_n\s*,", ports):
            raise CopyError(f"{name} has no input rst_n in {source}")


# for each token, True where its generate blocks are elaborated, False where not, None if unknown
def block_conditions(module, values):
    items = module.items
    stack = []
    chains = []
    live = []
    scope = dict(values)
    chain = None
    k = 0
    while k < len(items):
        word = items[k][0]
        if word == "localparam":
            statement_end = next(j for j in range(k, len(items)) if items[j][0] == ";")
            text = module.text[items[k][2]:items[statement_end][1]]
            found = re.match(r"\s*(?:int|bit|logic)?\s*(?:\[[^]]*\]\s*)?(\w+)\s*=\s*(.*)", text, re.S)
            if found:
                value = evaluate(found.group(2), scope)
                if value is not None:
                    scope[found.group(1)] = value
        if word == "begin":
            labelled = k + 2 < len(items) and items[k + 1][0] == ":"
            condition = True
            if labelled:
                previous = items[k - 1][0]
                if previous == ")":
                    depth = 0
                    j = k - 1
                    while j >= 0:
                        if items[j][0] == ")":
                            depth += 1
                        elif items[j][0] == "(":
                            depth -= 1
                            if depth == 0:
                                break
                        j -= 1
                    keyword = items[j - 1][0]
                    if keyword == "if":
                        test = evaluate(module.text[items[j][2]:items[k - 1][1]], scope)
                        earlier = chain if items[j - 2][0] == "else" and chain is not None else []
                        own = None if test is None else bool(test)
                        condition = own_branch(earlier, own)
                        chain = earlier + [own]
                    elif keyword == "for":
                        chain = None
                    else:
                        raise CopyError(f"the block {items[k + 2][0]} of {module.name} opens after {keyword}")
                elif previous == "else":
                    earlier = chain if chain is not None else []
                    condition = own_branch(earlier, True)
                    chain = None
                else:
                    chain = None
            stack.append(condition)
            chains.append(chain)
            chain = None
        elif word == "end":
            if not stack:
                raise CopyError(f"an end of {module.name} at line {line_of(module.text, items[k][1])} closes no begin")
            stack.pop()
            chain = chains.pop()
            if k + 1 >= len(items) or items[k + 1][0] != "else":
                chain = None
        live.append(all(c is not False for c in stack) and (None if any(c is None for c in stack) else True))
        k += 1
    if stack:
        raise CopyError(f"{module.name} has {len(stack)} begin without an end")
    return live


def own_branch(earlier, own):
    if any(value is True for value in earlier):
        return False
    if own is False:
        return False
    if own is None or any(value is None for value in earlier):
        return None
    return True


# kind of one rst_n and a name for its site
def context(module, position):
    text = module.text
    line_start = text.rfind("\n", 0, position) + 1
    line_end = text.find("\n", position)
    line = text[line_start:line_end]
    before = text[module.body_start:position]
    if re.search(r"disable\s+iff\s*\(\s*!\s*$", text[line_start:position]):
        return "kept", "disable iff of an assertion"
    if re.match(r"\s*\.rst_n\s*\(\s*rst_n\s*\)", line):
        instances = list(re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^;])*?\)\s*)?(\w+)\s*\(", before, re.M))
        if not instances:
            raise CopyError(f"the instance that takes rst_n at line {line_of(text, position)} is not found")
        found = instances[-1]
        return "instance", (found.group(1), found.group(2), module.body_start + found.start(), module.body_start + found.end())
    if re.match(r"\s*\.enable\s*\(", line):
        gates = list(re.finditer(r"^\s*feo_clock_gate\s+(\w+)\s*\(", before, re.M))
        if not gates:
            raise CopyError(f"the gate whose enable reads rst_n at line {line_of(text, position)} is not found")
        return "site", f"{gates[-1].group(1)} enable"
    assign = re.match(r"\s*assign\s+([\w.\[\]]+)", line)
    if assign:
        return "site", f"assign {assign.group(1)}"
    if re.match(r"\s*if\s*\(\s*!\s*rst_n\s*\)", line) or re.match(r"\s*if\s*\(\s*~\s*rst_n\s*\)", line):
        always = list(re.finditer(r"\balways(_ff|_comb|_latch)?\b", before))
        if not always or always[-1].group(1) != "_ff":
            raise CopyError(f"the reset branch at line {line_of(text, position)} is not in an always_ff")
        target = re.match(r"[^;]*?\bbegin\s*(\w+)|[^;]*?\)\s*(\w+)", text[position:])
        name = (target.group(1) or target.group(2)) if target else "?"
        return "site", f"reset of {name}"
    if re.search(r"@\s*\([^)]*\bnegedge\s+$", text[line_start:position]):
        return "event", "asynchronous reset"
    if re.match(r"\s*\.\w+\s*\(", line):
        raise CopyError(f"rst_n at line {line_of(text, position)} of {module.source} reaches a port in a way the "
                        f"copy does not know: {line.strip()}")
    return "site", f"line {line_of(text, position)}: {' '.join(line.split())}"


def blocks_at(module, position):
    items = module.items
    depth = []
    for k, (word, begin, _) in enumerate(items):
        if begin >= position:
            break
        if word == "begin":
            depth.append(items[k + 2][0] if k + 2 < len(items) and items[k + 1][0] == ":" else None)
        elif word == "end" and depth:
            depth.pop()
    return ".".join(name for name in depth if name)


def sites_of(module, values):
    live = block_conditions(module, values)
    found = []
    pending_event = None
    for index, (word, begin, end) in enumerate(module.items):
        if word != "rst_n" or (index > 0 and module.items[index - 1][0] == "."):
            continue
        kind, name = context(module, begin)
        where = blocks_at(module, begin)
        label = f"{where}: {name}" if kind in ("site", "event") and where else name
        found.append({"begin": begin, "end": end, "kind": kind, "name": label, "live": live[index],
                      "instance": name if kind == "instance" else None})
        if kind == "event":
            pending_event = found[-1]
        elif kind == "site" and pending_event is not None and name.startswith("reset of"):
            found[-1]["same_as"] = pending_event
            pending_event = None
    return found


# parameters of an instance from its list, the parent's localparams and the defaults
def instance_values(module, header_span, defaults):
    scope = {}
    body = module.text[module.body_start:module.body_end]
    for found in re.finditer(r"^\s*localparam\s+(?:int|bit|logic)?\s*(?:\[[^]]*\]\s*)?(\w+)\s*=\s*([^;]+);", body, re.M):
        value = evaluate(found.group(2), scope)
        if value is not None:
            scope[found.group(1)] = value
    values = {name: value for name, value in defaults.items() if value is not None}
    header = module.text[header_span[0]:header_span[1]]
    for found in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", header):
        value = evaluate(found.group(2), scope)
        if value is None:
            values.pop(found.group(1), None)
        else:
            values[found.group(1)] = value
    return values


# text of the copy and its sites, each (bit, name, note)
def copy(module, sites_of_copies, values):
    found = sites_of(module, values)
    replacements = []
    listing = []
    bit = 0
    event_bits = {}
    for site in found:
        if site["kind"] == "kept":
            listing.append((None, site["name"], "kept on rst_n"))
            continue
        if site["kind"] == "instance":
            child, instance, header_begin, header_end = site["instance"]
            if child not in sites_of_copies:
                where = blocks_at(module, site["begin"])
                replacements.append((site["begin"], site["end"], f"rst_n_site[{bit}]"))
                listing.append((bit, f"{where + ': ' if where else ''}rst_n of {instance}", ""))
                bit += 1
                continue
            child_module, child_defaults = sites_of_copies[child]
            child_values = instance_values(module, (header_begin, header_end), child_defaults)
            child_sites = [s for s in sites_of(child_module, child_values) if s["kind"] != "kept"]
            where = blocks_at(module, site["begin"])
            path = f"{where}.{instance}" if where else instance
            wires = []
            child_bit = 0
            dead = 0
            for child_site in child_sites:
                if "same_as" in child_site:
                    continue
                if child_site["live"] is False:
                    wires.append("rst_n")
                    dead += 1
                else:
                    wires.append(f"rst_n_site[{bit}]")
                    listing.append((bit, f"{path}: {child_site['name']}", ""))
                    bit += 1
                child_bit += 1
            if child_bit == 0:
                raise CopyError(f"the copy of {child} has no site")
            if dead:
                listing.append((None, f"{path}: {dead} sites in blocks that its parameters do not elaborate",
                                "tied to rst_n"))
            joined = ", ".join(reversed(wires))
            replacements.append((site["begin"], site["end"], f"rst_n), .rst_n_site ({{{joined}}}"))
            continue
        if "same_as" in site:
            replacements.append((site["begin"], site["end"], f"rst_n_site[{event_bits[id(site['same_as'])]}]"))
            continue
        if site["kind"] == "event":
            event_bits[id(site)] = bit
        replacements.append((site["begin"], site["end"], f"rst_n_site[{bit}]"))
        listing.append((bit, site["name"], "" if site["live"] is not False else "not elaborated here"))
        bit += 1
    if bit == 0:
        raise CopyError(f"no reset site is found in {module.name} of {module.source}")

    text = module.text
    for begin, end, new in sorted(replacements, reverse=True):
        text = text[:begin] + new + text[end:]
    text, count = re.subn(rf"^module\s+{module.name}\b", f"module {module.name}{SUFFIX}", text, count=1, flags=re.M)
    for child in sites_of_copies:
        text = re.sub(rf"^(\s*){child}(\s*(?:#|\w+\s*\())", rf"\g<1>{child}{SUFFIX}\2", text, flags=re.M)
    port = re.search(r"^(\s*)input\s+logic\s+rst_n\s*,\n", text, re.M)
    width = f"[{bit - 1}:0]"
    text = text[:port.end()] + f"{port.group(1)}input  logic {width} rst_n_site,\n" + text[port.end():]
    return text, listing, bit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="folder that holds feo_skid.sv, feo_ingress.sv and feo_xbar.sv")
    parser.add_argument("target", help="folder for the copies and spine_reset_sites.svh")
    arguments = parser.parse_args()

    modules = {}
    for name in COPIED:
        path = f"{arguments.source}/{name}.sv"
        try:
            modules[name] = Module(name, open(path).read(), path)
        except OSError as error:
            raise CopyError(f"{path} cannot be read ({error.strerror})")

    skid_defaults = {name: evaluate(value, {}) for name, value in modules["feo_skid"].defaults.items()}
    skid_text, skid_listing, _ = copy(modules["feo_skid"], {}, skid_defaults)
    children = {"feo_skid": (modules["feo_skid"], skid_defaults)}
    counts = {}
    listings = {}
    for unit in ("feo_ingress", "feo_xbar"):
        text, listing, count = copy(modules[unit], children, {})
        open(f"{arguments.target}/{unit}{SUFFIX}.sv", "w").write(text)
        counts[unit] = count
        listings[unit] = listing
    open(f"{arguments.target}/feo_skid{SUFFIX}.sv", "w").write(skid_text)

    header = []
    for unit, symbol in (("feo_ingress", "INGRESS"), ("feo_xbar", "XBAR")):
        header.append(f"localparam int {symbol}_SITES = {counts[unit]};")
        header.append("")
        header.append(f"function automatic string {symbol.lower()}_site(input int site);")
        header.append("  case (site)")
        for bit, name, _ in listings[unit]:
            if bit is not None:
                quoted = name.replace("\\", "\\\\").replace('"', '\\"')
                header.append(f"    {bit}: return \"{quoted}\";")
        header.append("    default: return \"?\";")
        header.append("  endcase")
        header.append("endfunction")
        header.append("")
    open(f"{arguments.target}/spine_reset_sites.svh", "w").write("\n".join(header))

    for unit in ("feo_ingress", "feo_xbar"):
        print(f"{unit}: {counts[unit]} sites")
        for bit, name, note in listings[unit]:
            number = f"{bit:3d}" if bit is not None else "  -"
            print(f"  {number}  {name}" + (f" ({note})" if note else ""))


if __name__ == "__main__":
    try:
        main()
    except CopyError as error:
        sys.exit(f"spine_reset_copy.py: {error}, so no copy is made")
