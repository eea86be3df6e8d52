#!/usr/bin/env python3
# Abstract pins against a release's reference

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

TAG = "abstract-compare"
COLUMNS = ["pin", "direction", "use", "layer", "rectangles"]
PIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?")
PIN_OPTIONS = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
MACRO_OPTIONS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK", "PROPERTY"}
HEADER_OPTIONS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                  "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}


class Unreadable(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "-"
        self.use = "-"
        self.shapes = {}

    def add(self, layer, shape):
        self.shapes.setdefault(layer, []).append(shape)


class Abstract:
    def __init__(self, macro, size, pins):
        self.macro = macro
        self.size = size
        self.pins = pins


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if not value.is_finite():
        raise Unreadable(f"{where}: '{text}' is not a number")
    return value


def um(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0") else text


# Shapes are tuples: ("rect", x1, y1, x2, y2) or ("polygon", x1, y1, x2, y2, ...)
def shape_text(shape):
    coordinates = " ".join(um(value) for value in shape[1:])
    return coordinates if shape[0] == "rect" else f"polygon {coordinates}"


def shape_key(shape):
    return (shape[0] != "rect", len(shape), shape[1:])


def shapes_text(shapes):
    return ", ".join(shape_text(shape) for shape in sorted(shapes, key=shape_key))


def read_shape(text, where):
    words = text.split()
    kind = "rect"
    if words and words[0] == "polygon":
        kind = "polygon"
        words = words[1:]
    values = tuple(number(word, where) for word in words)
    if (kind == "rect" and len(values) != 4) or (kind == "polygon" and (len(values) < 6 or len(values) % 2)):
        raise Unreadable(f"{where}: can't read shape '{text}'")
    return (kind,) + values


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# LEF reading

class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
            for token in re.findall(r'"[^"]*"|;|[^\s;"]+', line):
                if token.startswith("#"):
                    break
                self.items.append((line_number, token))
        self.index = 0

    def where(self):
        if self.index < len(self.items):
            return f"{self.path}:{self.items[self.index][0]}"
        return f"{self.path}: end of file"

    def take(self):
        if self.index >= len(self.items):
            raise Unreadable(f"{self.path}: file ends inside a statement or block")
        token = self.items[self.index][1]
        self.index += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def done(self):
        return self.index >= len(self.items)


def read_lef(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    tokens = Tokens(path)
    macros = []
    while not tokens.done():
        where = tokens.where()
        token = tokens.take()
        if token in HEADER_OPTIONS:
            tokens.statement()
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (tokens.take() == "END" and tokens.take() == token):
                pass
        elif token == "MACRO":
            macros.append(read_macro(tokens, tokens.take()))
        elif token == "END":
            if tokens.take() != "LIBRARY":
                raise Unreadable(f"{where}: END outside a block")
            break
        else:
            raise Unreadable(f"{where}: '{token}' is not expected at the top of a block abstract")
    if len(macros) != 1:
        raise Unreadable(f"{path}: holds {len(macros)} macros, the block abstract must hold exactly one")
    return macros[0]


def read_macro(tokens, name):
    size = None
    origin = (Decimal(0), Decimal(0))
    pins = {}
    while True:
        where = tokens.where()
        token = tokens.take()
        if token == "END":
            if tokens.take() != name:
                raise Unreadable(f"{where}: END of macro {name} names another block")
            break
        elif token == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise Unreadable(f"{where}: can't read SIZE")
            size = (number(words[0], where), number(words[2], where))
        elif token == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                raise Unreadable(f"{where}: can't read ORIGIN")
            origin = (number(words[0], where), number(words[1], where))
        elif token == "PIN":
            pin = read_pin(tokens, tokens.take())
            if pin.name in pins:
                raise Unreadable(f"{where}: pin {pin.name} is defined twice")
            pins[pin.name] = pin
        elif token == "OBS":
            skip_geometry(tokens)
        elif token in MACRO_OPTIONS:
            tokens.statement()
        else:
            raise Unreadable(f"{where}: can't read '{token}' in macro {name}")
    if size is None:
        raise Unreadable(f"{tokens.path}: macro {name} has no SIZE")

    # Refuse a shifted origin rather than compare pins in another frame
    if origin != (0, 0):
        raise Unreadable(f"{tokens.path}: macro {name} has ORIGIN {um(origin[0])} {um(origin[1])}, only 0 0 is handled")
    return Abstract(name, size, pins)


def read_pin(tokens, name):
    pin = Pin(name)
    while True:
        where = tokens.where()
        token = tokens.take()
        if token == "END":
            if tokens.take() != name:
                raise Unreadable(f"{where}: END of pin {name} names another pin")
            return pin
        elif token == "PORT":
            read_port(tokens, pin)
        elif token in ("DIRECTION", "USE"):
            words = tokens.statement()
            if not words:
                raise Unreadable(f"{where}: {token} of pin {name} is empty")
            setattr(pin, token.lower(), " ".join(words))
        elif token in PIN_OPTIONS or token.startswith("ANTENNA"):
            tokens.statement()
        else:
            raise Unreadable(f"{where}: can't read '{token}' in pin {name}")


def read_port(tokens, pin):
    layer = None
    while True:
        where = tokens.where()
        token = tokens.take()
        if token == "END":
            return
        words = tokens.statement()
        if token == "LAYER":
            if not words:
                raise Unreadable(f"{where}: LAYER without a name")
            layer = words[0]
        elif token in ("CLASS", "WIDTH"):
            continue
        elif token in ("RECT", "POLYGON"):
            if layer is None:
                raise Unreadable(f"{where}: {token} of pin {pin.name} before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            if "ITERATE" in words:
                raise Unreadable(f"{where}: {token} ITERATE is not handled")
            values = [number(word, where) for word in words]
            if token == "RECT":
                if len(values) != 4:
                    raise Unreadable(f"{where}: RECT needs four numbers")
                x1, y1, x2, y2 = values
                shape = ("rect", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            else:
                if len(values) < 6 or len(values) % 2:
                    raise Unreadable(f"{where}: POLYGON needs three points or more")
                shape = ("polygon",) + tuple(values)
            pin.add(layer, shape)
        else:
            raise Unreadable(f"{where}: can't read '{token}' in a port of pin {pin.name}")


def skip_geometry(tokens):
    while True:
        if tokens.take() == "END":
            return
        tokens.statement()


# Reference table

def table_rows(abstract):
    rows = []
    for name in sorted(abstract.pins, key=natural_key):
        pin = abstract.pins[name]
        if not pin.shapes:
            rows.append([name, pin.direction, pin.use, "-", "-"])
        for layer in sorted(pin.shapes, key=natural_key):
            rows.append([name, pin.direction, pin.use, layer, shapes_text(pin.shapes[layer])])
    return rows


def write_table(abstract, path, release):
    lines = [f"# Generated by scripts/compare_abstract.py --write-reference from release {release}'s hand-off abstract",
             f"macro\t{abstract.macro}",
             f"size\t{um(abstract.size[0])}\t{um(abstract.size[1])}",
             "\t".join(COLUMNS)]
    lines += ["\t".join(row) for row in table_rows(abstract)]
    Path(path).write_text("\n".join(lines) + "\n")


def read_table(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    lines = [(number, line) for number, line in enumerate(Path(path).read_text().splitlines(), 1)
             if line.strip() and not line.startswith("#")]
    if len(lines) < 3:
        raise Unreadable(f"{path}: needs a macro line, a size line and the column header")
    macro = lines[0][1].split("\t")
    size = lines[1][1].split("\t")
    if len(macro) != 2 or macro[0] != "macro":
        raise Unreadable(f"{path}:{lines[0][0]}: expected 'macro<TAB>name'")
    if len(size) != 3 or size[0] != "size":
        raise Unreadable(f"{path}:{lines[1][0]}: expected 'size<TAB>width<TAB>height'")
    if lines[2][1].split("\t") != COLUMNS:
        raise Unreadable(f"{path}:{lines[2][0]}: expected the columns {' '.join(COLUMNS)}")
    where = f"{path}:{lines[1][0]}"
    abstract = Abstract(macro[1], (number(size[1], where), number(size[2], where)), {})

    # Read a row per pin and layer
    for line_number, line in lines[3:]:
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unreadable(f"{where}: expected {len(COLUMNS)} tab-separated columns, found {len(fields)}")
        name, direction, use, layer, shapes = fields
        pin = abstract.pins.get(name)
        if pin is None:
            pin = abstract.pins[name] = Pin(name)
            pin.direction, pin.use = direction, use
        elif (pin.direction, pin.use) != (direction, use):
            raise Unreadable(f"{where}: pin {name} has another direction or use than on its first row")
        if layer == "-":
            if shapes != "-":
                raise Unreadable(f"{where}: pin {name} has shapes but no layer")
            continue
        if layer in pin.shapes:
            raise Unreadable(f"{where}: pin {name} has layer {layer} twice")
        pin.shapes[layer] = [read_shape(text, where) for text in shapes.split(",")]
    return abstract


# Integration notes

def section_titles(lines):
    """Yield (index of the title line, title, style) for each section title."""
    adornment = re.compile(r"([!-/:-@\[-`{-~])\1{2,}\s*$")
    index = 0
    while index < len(lines) - 1:
        line = lines[index]
        if adornment.match(line) and index + 2 < len(lines) and lines[index + 1].strip() \
                and lines[index + 2].rstrip() == line.rstrip():
            yield index + 1, lines[index + 1].strip(), ("over", line[0])
            index += 3
            continue
        below = lines[index + 1]
        if line.strip() and not line.startswith(" ") and adornment.match(below) \
                and len(below.rstrip()) >= len(line.rstrip()) and not adornment.match(line):
            yield index, line.strip(), ("under", below[0])
            index += 2
            continue
        index += 1


def moved_section(path):
    lines = Path(path).read_text().splitlines()
    titles = list(section_titles(lines))
    levels = []
    for _, _, style in titles:
        if style not in levels:
            levels.append(style)
    found = [number for number, (_, title, _) in enumerate(titles) if title.lower() == "moved pins"]
    if not found:
        return None
    if len(found) > 1:
        raise Unreadable(f"{path}: has {len(found)} sections titled Moved pins")
    start, _, style = titles[found[0]]
    level = levels.index(style)
    end = len(lines)
    for index, _, other in titles[found[0] + 1:]:
        if levels.index(other) <= level:
            end = index - (1 if other[0] == "over" else 0)
            break
    return start + 1, lines[start + 2:end]


def cell_name(text, where):
    text = text.strip().rstrip(",:;")
    match = re.fullmatch(r"``([^`]+)``|`([^`]+)`|(\S+)", text)
    name = next((group for group in match.groups() if group), None) if match else None
    if name is not None:
        name = name.replace("\\", "")
    if name is None or not PIN_NAME.fullmatch(name):
        raise Unreadable(f"{where}: '{text}' in the first column is not a pin name")
    return name


def list_table(body, start, where):
    header_rows = 0
    rows = []
    index = start + 1
    while index < len(body) and (not body[index].strip() or body[index].startswith(" ")):
        line = body[index]
        option = re.match(r"\s+:header-rows:\s*(\S+)\s*$", line)
        if option:
            if not option.group(1).isdigit():
                raise Unreadable(f"{where}: can't read ':header-rows: {option.group(1)}'")
            header_rows = int(option.group(1))
        row = re.match(r"\s+\*\s+-(\s+(.*))?$", line)
        if row:
            cell = (row.group(2) or "").strip()
            if not cell:
                following = body[index + 1] if index + 1 < len(body) else ""
                cell = following.strip()
            rows.append(cell)
        elif re.match(r"\s+\*", line):
            raise Unreadable(f"{where}: list-table row '{line.strip()}' does not begin with '* -'")
        index += 1
    return rows[header_rows:]


def grid_table(block):
    borders = [number for number, line in enumerate(block) if line.startswith("+")]
    first = block[0]
    width = first.index("+", 1)
    header_end = next((number for number in borders if set(block[number].strip()) <= {"+", "="}), None)
    cells = []
    for top, bottom in zip(borders, borders[1:]):
        if header_end is not None and bottom <= header_end:
            continue
        text = " ".join(line[1:width] for line in block[top + 1:bottom])
        cells.append(text)
    return cells


def simple_table(block):
    borders = [number for number, line in enumerate(block) if re.fullmatch(r"=+( +=+)*\s*", line)]
    width = len(block[0].split()[0])
    start = borders[1] if len(borders) >= 3 else borders[0]
    cells = []
    for line in block[start + 1:borders[-1]]:
        if re.fullmatch(r"[-= ]+", line) or not line[:width].strip():
            continue
        cells.append(line[:width])
    return cells


def moved_pins(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    section = moved_section(path)
    if section is None:
        return set(), False
    first_line, body = section
    where = f"{path}, section Moved pins (line {first_line})"

    # Find the one table or list of the section
    found = []
    index = 0
    while index < len(body):
        line = body[index]
        if re.match(r"\s*\.\.\s+list-table::", line):
            found.append(("list-table", index))
            index += 1
            while index < len(body) and (not body[index].strip() or body[index].startswith(" ")):
                index += 1
            continue
        if re.match(r"\+[-=+]+\+\s*$", line) or re.match(r"=+( +=+)+\s*$", line) or re.match(r"=+\s*$", line):
            kind = "grid" if line.startswith("+") else "simple"
            end = index
            while end < len(body) and body[end].strip():
                end += 1
            found.append((kind, body[index:end]))
            index = end
            continue
        if re.match(r"([*+-]|\d+\.|#\.)\s+\S", line):
            end = index
            while end < len(body) and (body[end].strip() or (end + 1 < len(body)
                                                             and re.match(r"([*+-]|\d+\.|#\.)\s", body[end + 1]))):
                end += 1
            found.append(("list", body[index:end]))
            index = end
            continue
        if re.match(r"\s*\.\.\s+\S", line) and not re.match(r"\s*\.\.\s+_", line):
            raise Unreadable(f"{where}: can't read the directive '{line.strip()}'")
        index += 1
    if len(found) != 1:
        raise Unreadable(f"{where}: holds {len(found)} tables or lists, expected exactly one")
    kind, content = found[0]
    if kind == "list-table":
        cells = list_table(body, content, where)
    elif kind == "grid":
        cells = grid_table(content)
    elif kind == "simple":
        cells = simple_table(content)
    else:
        cells = [re.sub(r"^([*+-]|\d+\.|#\.)\s+", "", line).split()[0] for line in content
                 if re.match(r"([*+-]|\d+\.|#\.)\s", line)]
    if not cells:
        raise Unreadable(f"{where}: the {kind} names no pin")
    return {cell_name(cell.split()[0] if cell.split() else cell, where) for cell in cells}, True


# Comparison

def footprint(shape):
    xs, ys = shape[1::2], shape[2::2]
    left, bottom = min(xs), min(ys)
    moved = []
    for x, y in zip(xs, ys):
        moved += [x - left, y - bottom]
    return (shape[0],) + tuple(moved)


def pin_differences(old, new):
    differences = []
    if (old.direction, old.use) != (new.direction, new.use):
        differences.append(f"changed direction or use from {old.direction} {old.use} to {new.direction} {new.use}")
    if sorted(old.shapes) != sorted(new.shapes):
        differences.append(f"changed layer from {' '.join(sorted(old.shapes)) or 'none'}"
                           f" to {' '.join(sorted(new.shapes)) or 'none'}")
        return differences
    for layer in sorted(old.shapes):
        before = sorted(old.shapes[layer], key=shape_key)
        after = sorted(new.shapes[layer], key=shape_key)
        if before == after:
            continue
        same_shapes = sorted(map(footprint, before), key=shape_key) == sorted(map(footprint, after), key=shape_key)
        verb = "moved" if same_shapes else "changed size or shape"
        differences.append(f"{verb} on {layer} from {shapes_text(before)} to {shapes_text(after)}")
    return differences


def compare(lef_path, table_path, notes_path):
    new = read_lef(lef_path)
    old = read_table(table_path)
    named, has_section = moved_pins(notes_path) if notes_path else (set(), False)
    if notes_path:
        print(f"{TAG}: {len(named)} pin{'' if len(named) == 1 else 's'} named in section Moved pins of {notes_path}"
              if has_section else f"{TAG}: {notes_path} has no section Moved pins, so no pin may move")
    failures = 0

    # Compare the outline
    if new.macro != old.macro:
        print(f"{TAG}: FAIL macro is {new.macro}, the reference is {old.macro}")
        failures += 1
    if new.size != old.size:
        print(f"{TAG}: FAIL SIZE is {um(new.size[0])} BY {um(new.size[1])},"
              f" the reference is {um(old.size[0])} BY {um(old.size[1])}")
        failures += 1

    # Compare every pin of either side
    names = sorted(set(old.pins) | set(new.pins), key=natural_key)
    unknown = sorted(named - set(names), key=natural_key)
    for name in unknown:
        print(f"{TAG}: FAIL {name} is named in section Moved pins but is a pin of neither abstract")
        failures += 1
    equal = differing = excused = 0
    for name in names:
        if name not in new.pins:
            differences = ["missing"]
        elif name not in old.pins:
            differences = ["added"]
        else:
            differences = pin_differences(old.pins[name], new.pins[name])
        if not differences:
            equal += 1
            continue
        differing += 1
        if name in named:
            excused += 1
        for difference in differences:
            if name in named:
                print(f"{TAG}: named {name}: {difference}")
            else:
                print(f"{TAG}: FAIL {name}: {difference}")
                failures += 1

    print(f"{TAG}: {len(names)} pins compared, {equal} equal, {differing} differ,"
          f" {excused} of them named in Moved pins")
    print(f"{TAG}: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s --write-reference LEF TABLE --release N\n       %(prog)s compare LEF TABLE [--notes RST]")
    parser.add_argument("--write-reference", nargs=2, metavar=("LEF", "TABLE"))
    parser.add_argument("--release", help="release whose abstract the table is written from")
    parser.add_argument("--notes", help="integration notes, whose section Moved pins names the pins that may move")
    parser.add_argument("words", nargs="*", help="compare LEF TABLE")
    args = parser.parse_args()
    try:
        if args.write_reference:
            if args.words or args.notes or not args.release:
                parser.error("--write-reference takes LEF TABLE and --release, and nothing else")
            lef, table = args.write_reference
            abstract = read_lef(lef)
            print(f"{TAG}: writing {len(abstract.pins)} pins of macro {abstract.macro} from {lef} to {table}")
            write_table(abstract, table, args.release)
            return 0
        if len(args.words) != 3 or args.words[0] != "compare" or args.release:
            parser.error("expected compare LEF TABLE [--notes RST]")
        print(f"{TAG}: comparing {args.words[1]} with {args.words[2]}")
        return compare(args.words[1], args.words[2], args.notes)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"{TAG}: FAIL can't run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
