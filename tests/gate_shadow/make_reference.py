#!/usr/bin/env python3
# ==========================================================================
# make_reference.py : release copies of units under suffixed names
# ==========================================================================
#
# Each source file holds one unit, whose module takes the suffix. The
# units' own submodules keep their names and are shared with the design.
# With --commit the sources are read from that commit, not from the work
# tree. Each --patch, read from the same place, is applied in order to the
# files that it names before the rename. Each --change, a later release's
# patch read from the work tree, is applied after them to the units given
# and to nothing else. Each --open-gate names clock gate instances whose
# enable the copies tie to 1. Each --load-gate names clock gate instances
# that become load enables: the copy ties the gate's enable to 1 and gives
# every register block on its gated clock that enable as a load
# condition, which is how the registers behave behind the real gate once
# their hold multiplexer is gone. A name LABEL.INSTANCE takes only the
# instances whose innermost generate block is LABEL. With --check the
# outputs are compared with what would be written, and the script exits 1
# on any difference. With --monitor every instance of a copy in that file
# must connect each of the copy's ports.

import argparse
import os
import re
import subprocess
import sys
import tempfile

GENERATOR = "tests/gate_shadow/make_reference.py"


def fail(message):
    print(f"make_reference: {message}", file=sys.stderr)
    sys.exit(1)


def read_source(path, commit):
    if commit is None:
        try:
            with open(path) as handle:
                return handle.read()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{commit}:{path}: {result.stderr.strip()}")
    return result.stdout


# A patch's file sections, each as its target path and its text. The
# target is the new name with its first folder taken off, as patch -p1
# takes it. Hunk lengths are counted, so that a removed line which starts
# with two dashes is not read as a file header.
def patch_sections(patch, patch_text):
    lines = patch_text.splitlines(keepends=True)
    sections = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not (line.startswith("--- ") and index + 1 < len(lines) and lines[index + 1].startswith("+++ ")):
            index += 1
            continue
        new_name = lines[index + 1][4:].split("\t")[0].strip()
        if "/" not in new_name:
            fail(f"{patch}: target {new_name} has no folder to take off")
        body = [line, lines[index + 1]]
        index += 2
        while index < len(lines) and lines[index].startswith("@@ "):
            counts = re.match(r"@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@", lines[index])
            if not counts:
                fail(f"{patch}: hunk header '{lines[index].strip()}' not understood")
            old_left = int(counts.group(1) if counts.group(1) is not None else 1)
            new_left = int(counts.group(2) if counts.group(2) is not None else 1)
            body.append(lines[index])
            index += 1
            while (old_left > 0 or new_left > 0) and index < len(lines):
                hunk_line = lines[index]
                if hunk_line.startswith("\\"):
                    body.append(hunk_line)
                    index += 1
                    continue
                if hunk_line.startswith("-"):
                    old_left -= 1
                elif hunk_line.startswith("+"):
                    new_left -= 1
                else:
                    old_left -= 1
                    new_left -= 1
                body.append(hunk_line)
                index += 1
            if old_left != 0 or new_left != 0:
                fail(f"{patch}: a hunk of {new_name} ends early")
            while index < len(lines) and lines[index].startswith("\\"):
                body.append(lines[index])
                index += 1
        sections.append((new_name.split("/", 1)[1], "".join(body)))
    if not sections:
        fail(f"{patch}: names no file")
    return sections


# A patch is applied whole, with no fuzz, to copies of every file that it
# names, so that a hunk which no longer fits fails here.
def apply_patch(patch, texts, commit):
    patch_text = read_source(patch, commit)
    targets = re.findall(r"^\+\+\+ b/(\S+)", patch_text, flags=re.MULTILINE)
    if not targets:
        fail(f"{patch}: names no file")
    return run_patch(patch, patch_text, targets, texts, commit)


# A later change is applied only to the units given, in their state after
# the release's own patches, again with no fuzz. Its other files belong to
# units that the copies do not hold.
def apply_change(patch, texts, commit, units):
    sections = patch_sections(patch, read_source(patch, None))
    taken = [(target, body) for target, body in sections if target in units]
    if not taken:
        return []
    return run_patch(patch, "".join(body for _, body in taken), [target for target, _ in taken], texts, commit)


def run_patch(patch, patch_text, targets, texts, commit):
    with tempfile.TemporaryDirectory() as folder:
        for target in targets:
            text = texts[target] if target in texts else read_source(target, commit)
            os.makedirs(os.path.join(folder, os.path.dirname(target)), exist_ok=True)
            with open(os.path.join(folder, target), "w") as handle:
                handle.write(text)
        result = subprocess.run(["patch", "-p1", "-F0", "-f", "-s", "--no-backup-if-mismatch", "-d", folder],
                                input=patch_text, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply: {(result.stdout + result.stderr).strip()}")
        for target in targets:
            with open(os.path.join(folder, target)) as handle:
                texts[target] = handle.read()
    return targets


# The enable of every clock gate instance of that name is tied to 1,
# whatever its expression spans, and a name that matches no instance
# fails.
def open_gates(path, text, names):
    for name in names:
        count = 0
        position = 0
        while True:
            instance = re.compile(rf"^\s*clock_gate\s+{name}\s*\(", re.MULTILINE).search(text, position)
            if not instance:
                break
            end = text.find(");", instance.end())
            enable = re.compile(r"\.enable\s*\(").search(text, instance.end(), end)
            if end < 0 or not enable:
                fail(f"{path}: {name} has no enable connection")
            depth = 1
            index = enable.end()
            while depth > 0 and index < len(text):
                depth += {"(": 1, ")": -1}.get(text[index], 0)
                index += 1
            if depth != 0:
                fail(f"{path}: the enable of {name} is not closed")
            text = text[:enable.end()] + "1'b1" + text[index - 1:]
            position = enable.end()
            count += 1
        if count == 0:
            fail(f"{path}: no clock gate instance {name}")
    return text


# Comments blanked out, every other character kept in place, so that a
# position in the copy is the same position in the source.
def blank_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.DOTALL)


# Span of the innermost named or unnamed block around a position: the
# start of its begin and the end of its end, or the whole text.
def enclosing_block(code, position):
    stack = []
    for token in re.finditer(r"\b(begin|end)\b(\s*:\s*(\w+))?", code):
        if token.start() >= position:
            break
        if token.group(1) == "begin":
            stack.append((token.start(), token.group(3)))
        elif stack:
            stack.pop()
    if not stack:
        return 0, len(code), None
    start, label = stack[-1]
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", code[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return start, start + token.end(), label
    fail(f"block {label or 'unnamed'} at {start} is not closed")


# Text of a port connection .PORT ( ... ) within an instance, as the span
# of what stands between its parentheses
def port_span(path, name, code, start, end, port):
    connection = re.compile(rf"\.{port}\s*\(").search(code, start, end)
    if not connection:
        fail(f"{path}: {name} has no {port} connection")
    depth = 1
    index = connection.end()
    while depth > 0 and index < end:
        depth += {"(": 1, ")": -1}.get(code[index], 0)
        index += 1
    if depth != 0:
        fail(f"{path}: the {port} connection of {name} is not closed")
    return connection.end(), index - 1


# Each instance of that name (LABEL.INSTANCE: only where the innermost
# block around it is LABEL) becomes a load enable. Every use of its gated
# clock in the block around the instance must be the clock of a register
# block, the gate's own output or the wire's declaration, so that no
# other gate or memory runs on it; the register blocks then take the
# enable, and the gate's enable is tied to 1. A name that matches no
# instance, or a gate with no register block, fails.
def load_gates(path, text, names):
    for qualified in names:
        label, _, name = qualified.rpartition(".")
        count = 0
        position = 0
        while True:
            code = blank_comments(text)
            instance = re.compile(rf"^\s*clock_gate\s+{name}\s*\(", re.MULTILINE).search(code, position)
            if not instance:
                break
            end = code.find(");", instance.end())
            if end < 0:
                fail(f"{path}: {name} is not closed")
            block_start, block_end, block_label = enclosing_block(code, instance.start())
            if label and block_label != label:
                position = end
                continue
            enable_start, enable_end = port_span(path, name, code, instance.end(), end, "enable")
            clock_start, clock_end = port_span(path, name, code, instance.end(), end, "gated_clk")
            enable = " ".join(text[enable_start:enable_end].split())
            clock = code[clock_start:clock_end].strip()
            if not re.fullmatch(r"\w+", clock):
                fail(f"{path}: the gated clock of {qualified} is {clock}, not a plain wire")
            if enable == "1'b1":
                fail(f"{path}: the enable of {qualified} is already tied to 1")

            uses = [use.start() for use in re.finditer(rf"\b{clock}\b", code[block_start:block_end])]
            blocks = [match.end() for match in
                      re.finditer(rf"\balways\s*@\s*\(\s*posedge\s+{clock}\s*\)", code[block_start:block_end])]
            declared = re.findall(rf"\bwire\s+{clock}\s*[;,]", code[block_start:block_end])
            if not blocks:
                fail(f"{path}: no register block runs on the gated clock {clock} of {qualified}")
            if len(uses) != len(blocks) + len(declared) + 1:
                fail(f"{path}: the gated clock {clock} of {qualified} has uses other than register blocks")

            # From the end backwards, so that earlier positions stay valid
            edits = [(block_start + offset, block_start + offset, f" if ({enable})") for offset in blocks]
            edits.append((enable_start, enable_end, "1'b1"))
            for start, stop, insert in sorted(edits, reverse=True):
                text = text[:start] + insert + text[stop:]
            position = instance.end()
            count += 1
        if count == 0:
            fail(f"{path}: no clock gate instance {qualified}")
    return text


def reference_text(path, text, suffix, release, commit, patches, changes, opened, loaded=()):
    unit = os.path.splitext(os.path.basename(path))[0]
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE)
    if modules != [unit]:
        fail(f"{path}: expected the one module {unit}, found {modules or 'none'}")
    renamed = unit + suffix

    # Module header and the banner's file name
    text, count = re.subn(rf"^(\s*module\s+){unit}\b", rf"\g<1>{renamed}", text, flags=re.MULTILINE)
    if count != 1:
        fail(f"{path}: module header of {unit} not found")
    text, count = re.subn(rf"^// {re.escape(os.path.basename(path))} :",
                          f"// {renamed}.v :", text, count=1, flags=re.MULTILINE)
    if count != 1:
        fail(f"{path}: banner line '// {os.path.basename(path)} :' not found")

    # A unit that names itself elsewhere would need more than a rename.
    if re.search(rf"\b{unit}\b", text):
        fail(f"{path}: {unit} is named outside its module header")

    origin = f"commit {commit}" if commit else "the work tree"
    if patches:
        origin += " with " + ", ".join(patches)
    changed = ""
    if changes:
        changed = f", changed by its part of {', '.join(changes)} from the work tree"
    if loaded:
        text = load_gates(path, text, loaded)
        changed += f", with {', '.join(loaded)} turned into load enables"
    if opened:
        text = open_gates(path, text, opened)
        changed += f", with the enables of {', '.join(opened)} tied to 1"
    header = (f"// Generated by {GENERATOR} from {path} of release {release} ({origin}){changed}; "
              f"do not edit.\n")
    return renamed, header + text


# Port names of a module header, one port to a declaration
def port_names(text, module):
    header = re.search(rf"^\s*module\s+{module}\b.*?\);", text, flags=re.MULTILINE | re.DOTALL)
    if not header:
        fail(f"{module}: module header not found")
    return re.findall(r"\b(?:input|output|inout)\b(?:\s+(?:wire|reg|logic|signed))*\s*(?:\[[^\]]*\]\s*)*(\w+)",
                      header.group(0))


# An input that a change adds and the monitor leaves open would hold the
# reference unknown wherever it counts, and the comparison skips unknown
# reference bits, so an open port fails here.
def check_monitor(monitor, module, ports):
    try:
        with open(monitor) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{monitor}: {error.strerror}")
    instances = list(re.finditer(rf"^\s*{module}\b(?:\s*#\s*\(.*?\))?\s+(\w+)\s*\((.*?)\);", text,
                                 flags=re.MULTILINE | re.DOTALL))
    if not instances:
        fail(f"{monitor}: no instance of {module}")
    for instance in instances:
        connected = set(re.findall(r"\.(\w+)\s*\(", instance.group(2)))
        missing = [port for port in ports if port not in connected]
        if missing:
            fail(f"{monitor}: {instance.group(1)}, the instance of {module}, does not connect {', '.join(missing)}")


def main():
    parser = argparse.ArgumentParser(description="release copies of units under suffixed module names")
    parser.add_argument("--release", required=True, help="release that the sources belong to, such as 1.1")
    parser.add_argument("--commit", help="read the sources from this commit")
    parser.add_argument("--suffix", required=True, help="suffix of the module names, such as _r11")
    parser.add_argument("--patch", action="append", default=[], help="patch to apply to the sources, in order")
    parser.add_argument("--change", action="append", default=[],
                        help="later patch from the work tree, applied to the sources that it names, in order")
    parser.add_argument("--open-gate", action="append", default=[],
                        help="clock gate instance name whose enable the copies tie to 1")
    parser.add_argument("--load-gate", action="append", default=[],
                        help="clock gate instance, or LABEL.INSTANCE, that the copies turn into a load enable")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--check", action="store_true", help="compare the copies, write nothing")
    parser.add_argument("--monitor", help="file whose instances must connect every port of the copies")
    parser.add_argument("sources", nargs="+", help="unit files, one module each")
    args = parser.parse_args()

    if not re.fullmatch(r"_?\w+", args.suffix):
        fail(f"suffix {args.suffix} is not an identifier part")

    texts = {}
    patched = {}
    for patch in args.patch:
        for target in apply_patch(patch, texts, args.commit):
            patched.setdefault(target, []).append(patch)

    changed = {}
    for patch in args.change:
        for target in apply_change(patch, texts, args.commit, args.sources):
            changed.setdefault(target, []).append(patch)

    differ = 0
    for path in args.sources:
        text = texts[path] if path in texts else read_source(path, args.commit)
        renamed, copy = reference_text(path, text, args.suffix, args.release, args.commit,
                                       patched.get(path, []), changed.get(path, []), args.open_gate,
                                       args.load_gate)
        target = os.path.join(args.out, renamed + ".v")
        if args.monitor:
            check_monitor(args.monitor, renamed, port_names(copy, renamed))
        if args.check:
            try:
                with open(target) as handle:
                    present = handle.read()
            except OSError:
                present = None
            if present != copy:
                print(f"make_reference: {target} differs from {path} of release {args.release}")
                differ += 1
            else:
                print(f"make_reference: {target} matches {path} of release {args.release}")
        else:
            os.makedirs(args.out, exist_ok=True)
            with open(target, "w") as handle:
                handle.write(copy)
            if path in changed:
                print(f"make_reference: {target} from {path}, changed by {', '.join(changed[path])}")
            else:
                print(f"make_reference: {target} from {path}")

    if differ:
        sys.exit(1)


if __name__ == "__main__":
    main()
