# Top-level scan cases

import os
import random
from dataclasses import dataclass, field

from . import ModelError
from .arrow_build import build_buffers, parse_type
from .casefile import read_case, region_lines, scan_lines
from .memory import Allocator, BOUNDARIES, Memory, align_up
from .pyarrow_check import compare_buffers, evaluate_pyarrow, predicate_mismatches, roundtrip
from .scan import (
    LaneSpec, Predicate, ScanSpec, bitmap_bytes, descriptor_words, evaluate_logical,
    lane_prim, run_descriptor,
)
from .spec import (
    COMPARE_OPS, ERR_ALIGN, ERR_RANGE, ERR_TYPE, KIND_LIST, KIND_STRING, MEMORY_TOP, NUM_FLOAT, NUM_SIGNED,
    NUM_UNSIGNED, OP_ALL,
    OP_ANY, OP_BETWEEN, OP_EQ, OP_GE, OP_GT, OP_IS_NOT_NULL, OP_IS_NULL, OP_LE, OP_LT, OP_NAMES,
    OP_NE, OP_STARTS_WITH, OP_TRUE, SLOTS, STRING_CONSTANT_BYTES,
)
from .values import fresh_value, limits, make_column, valid_values

OUTPUT_FILL = 0xA5


@dataclass
class CaseRecord:
    name: str
    path: str
    features: set
    loaded_bytes: int
    scans: int
    problems: list = field(default_factory=list)


# predicate choice
ELEMENT_TESTS = (OP_TRUE, OP_IS_NULL, OP_IS_NOT_NULL)


def _pick(values, rng, prim):
    if values and rng.random() < 0.8:
        return rng.choice(values)
    return fresh_value(prim, rng)


def _ordered(first, second):
    try:
        if second < first:
            return second, first
    except TypeError:
        pass
    return first, second


def random_predicate(column, rng, field=0, op=None, invert=None, elem_op=None):
    ctype = column.ctype
    layout = ctype.layout
    values = valid_values(column, field)
    invert = rng.random() < 0.25 if invert is None else invert

    if layout in ("primitive", "struct"):
        prim = lane_prim(ctype, field)
        op = op if op is not None else rng.choice(COMPARE_OPS + (OP_TRUE,))
        const_a, const_b = _pick(values, rng, prim), _pick(values, rng, prim)
        if op == OP_BETWEEN and rng.random() < 0.85:
            const_a, const_b = _ordered(const_a, const_b)
        return Predicate(op, const_a, const_b, invert=invert)

    if layout == "bool":
        op = op if op is not None else rng.choice((OP_EQ, OP_NE))
        return Predicate(op, rng.randrange(2), invert=invert)

    if layout in ("string", "binary"):
        op = op if op is not None else rng.choice(
            (OP_EQ, OP_NE, OP_LT, OP_LE, OP_GT, OP_GE, OP_STARTS_WITH))
        text = bytes(rng.choice(values)) if values else b""
        if op == OP_STARTS_WITH or rng.random() < 0.3:
            text = text[:rng.randrange(len(text) + 1)]
        return Predicate(op, text[:STRING_CONSTANT_BYTES], invert=invert)

    op = op if op is not None else rng.choice((OP_ANY, OP_ALL))
    elements = [item for row in values for item in row if item is not None]
    elem_op = elem_op if elem_op is not None else rng.choice(COMPARE_OPS + ELEMENT_TESTS)
    const_a, const_b = _pick(elements, rng, ctype.prim), _pick(elements, rng, ctype.prim)
    if elem_op == OP_BETWEEN:
        const_a, const_b = _ordered(const_a, const_b)
    return Predicate(op, const_a, const_b, invert=invert, elem_op=elem_op)


def length_predicate(rng, invert=False):
    op = rng.choice(COMPARE_OPS)
    low, high = sorted((rng.randrange(0, 10), rng.randrange(0, 10)))
    return Predicate(op, low, high, by_length=True, invert=invert)


def column_lanes(builder, index, rng, first_lane=0, predicate=None, field_ops=None):
    """Lanes for every field of a column, starting at first_lane."""
    column = builder.columns[index]
    if column.ctype.layout == "struct":
        lanes = {}
        for number in range(len(column.ctype.fields)):
            chosen = field_ops[number] if field_ops else random_predicate(column, rng, number)
            lanes[first_lane + number] = LaneSpec(index, chosen, field=number)
        return lanes
    return {first_lane: LaneSpec(index, predicate or random_predicate(column, rng))}


class CaseBuilder:
    """One memory image with its columns and the scans run against it."""

    def __init__(self, set_name, name, rng):
        self.name = f"{set_name}_{name}"
        self.rng = rng
        self.columns, self.placements, self.placed = [], [], []
        self.memory = Memory()
        self.allocator = Allocator(rng)
        self.regions = []
        self.scans = []
        self.tags = set()

    def _load(self, address, data):
        self.memory.load(address, data)
        if data:
            self.regions.append((address, bytes(data)))

    def _put(self, data, mode, top):
        length = len(data)
        if top:
            if length % 8:
                raise ModelError(f"{self.name}: a buffer placed at the top must be a multiple of 8")
            base = self.allocator.place_at_top(length)
        else:
            base = self.allocator.place(max(length, 8), mode)
        self._load(base, data)
        return base

    def add_column(self, column, modes=None, top=None):
        modes = modes or {}
        choices = ("any", "burst", "chunk", "row")
        buffers = build_buffers(column, junk_rng=self.rng)

        def mode(name):
            return modes.get(name, self.rng.choice(choices))

        place = {}
        if column.ctype.layout == "struct":
            place["struct_validity"] = self._put(buffers.validity, mode("validity"),
                                                 top == "struct_validity")
            place["fields"] = []
            for number, field_buffers in enumerate(buffers.fields):
                entry = {"values": self._put(field_buffers.values, mode("values"),
                                             top == f"values{number}")}
                if field_buffers.validity is not None:
                    entry["validity"] = self._put(field_buffers.validity, mode("validity"), False)
                place["fields"].append(entry)
        else:
            for name in ("validity", "offsets", "values", "elem_validity"):
                data = getattr(buffers, name)
                if data is not None:
                    place[name] = self._put(data, mode(name), top == name)
        self.columns.append(column)
        self.placements.append(place)
        self.placed.append(buffers)
        return len(self.columns) - 1

    def _output_area(self, nbytes, mode, top):
        if top:
            base = self.allocator.place_at_top(nbytes)
            self._load(base, bytes([OUTPUT_FILL]) * nbytes)
            return base
        area = align_up(nbytes) + 8
        base = self.allocator.place(area, mode)
        self._load(base, bytes([OUTPUT_FILL]) * area)
        return base

    def add_scan(self, first, count, lanes, combine_or=False, no_bitmap=False, reject=None,
                 override=None, bitmap_mode="any", bitmap_top=False, count_top=False,
                 bitmap_addr=None):
        for lane in lanes.values():
            if first + count > len(self.columns[lane.column]):
                raise ModelError(f"{self.name}: rows [{first}, {first + count}) pass the column end")
        nbytes = (count + 7) // 8
        if bitmap_addr is None:
            bitmap_addr = self._output_area(max(nbytes, 8) if not bitmap_top else nbytes,
                                            bitmap_mode, bitmap_top)
        count_addr = self._output_area(8, "any", count_top)
        scan = ScanSpec(first, count, lanes, combine_or, no_bitmap, bitmap_addr, count_addr,
                        tag=len(self.scans) + 1, slot=len(self.scans) % SLOTS)
        self.scans.append((scan, reject, override or {}))
        return scan

    # expected results and every cross-check
    def finish(self, out_dir):
        problems = []
        features = set(self.tags)
        for column, placed in zip(self.columns, self.placed):
            problems += compare_buffers(column)
            problems += roundtrip(column, placed)

            # placed fixed-width buffers differ from pyarrow's only in undefined bytes
            if column.ctype.layout in ("primitive", "bool", "struct"):
                problems += compare_buffers(column, placed)

        lines = [f"# {self.name}"]
        scan_blocks = []
        for scan, reject, override in self.scans:
            placements = []
            for index, place in enumerate(self.placements):
                merged = dict(place)
                merged.update(override.get(index, {}))
                placements.append(merged)
            words = descriptor_words(scan, self.columns, placements)
            result = run_descriptor(self.memory, words)
            label = f"{self.name} scan {scan.tag}"

            if reject:
                code, reason = reject
                if result.errors != [code]:
                    problems.append(f"{label}: expected error {code} only, model finds {result.errors}")
                features.add(f"reject.{reason}")
            else:
                if result.errors:
                    problems.append(f"{label}: unexpected errors {result.errors}")
                problems += self._cross_check(scan, result, label)
                features |= scan_features(self, scan, result)
            scan_blocks.append(scan_lines(scan.slot, scan.tag, words, result.state, result.error,
                                          result.count, scan.bitmap_addr, result.bitmap))

        for address, data in sorted(self.regions):
            lines += region_lines(address, data)
        for block in scan_blocks:
            lines += block
        path = os.path.join(out_dir, f"{self.name}.case")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        problems += verify_case_file(path)
        return CaseRecord(self.name, path, features, self.memory.loaded_bytes(), len(self.scans),
                          problems)

    def _cross_check(self, scan, result, label):
        if scan.count == 0:
            return [] if result.count == 0 and result.bitmap is None else [f"{label}: zero-row result"]
        problems = []
        lane_bits, selected = evaluate_logical(self.columns, scan)
        for lane_index, info in result.lanes.items():
            if (info["results"], info["nulls"]) != lane_bits[lane_index]:
                problems.append(f"{label}: lane {lane_index} memory model differs from the logical model")
        if result.count != sum(selected):
            problems.append(f"{label}: count {result.count}, logical {sum(selected)}")
        if not scan.no_bitmap and result.bitmap != bitmap_bytes(selected):
            problems.append(f"{label}: bitmap differs from the logical model")
        _, arrow_selected, arrow_count = evaluate_pyarrow(self.columns, scan)
        if arrow_selected != selected or arrow_count != result.count:
            problems.append(f"{label}: pyarrow.compute selection differs "
                            f"(count {arrow_count}, model {result.count})")
        problems += [f"{label}: {item}" for item in predicate_mismatches(self.columns, scan, lane_bits)]
        return problems


def verify_case_file(path):
    """Read a written case back and rerun every scan from its own lines."""
    problems = []
    regions, scans = read_case(path)
    memory = Memory()
    for address, data in regions:
        memory.load(address, data)
    for scan in scans:
        result = run_descriptor(memory, scan["words"])
        got = (result.state, result.error, result.count)
        if got != scan["expect"]:
            problems.append(f"{path}: scan {scan['tag']} reads back as {got}, file says {scan['expect']}")
        bitmap = scan["bitmap"][1] if scan["bitmap"] else None
        if bitmap != result.bitmap:
            problems.append(f"{path}: scan {scan['tag']} bitmap reads back differently")
    return problems


# features of one scan, taken from what the memory model read
def _longest_run(flags):
    best = run = 0
    for flag in flags:
        run = run + 1 if flag else 0
        best = max(best, run)
    return best


def scan_features(builder, scan, result):
    features = set()
    count = scan.count
    for lane_index, lane in scan.lanes.items():
        column = builder.columns[lane.column]
        features.add(f"type.{column.ctype.name}")
        if count <= 2:
            features.add(f"rows_{count}.{column.ctype.name}")
    if count == 0:
        features.add("rows_0")
        return features
    if count <= 2:
        features.add(f"rows_{count}")
    if scan.first % 8:
        features.add("first_mid_byte")
    elif scan.first % 64:
        features.add("first_mid_word")
    if len(scan.lanes) > 1:
        features.add("combine_or" if scan.combine_or else "combine_and")
    if len(result.lanes) >= 6:
        features.add("wide_scan")
    if scan.no_bitmap:
        features.add("no_bitmap")
    else:
        nbytes = (count + 7) // 8
        if scan.bitmap_addr // 256 != (scan.bitmap_addr + nbytes - 1) // 256:
            features.add("bitmap_cross_chunk")
        if scan.bitmap_addr + nbytes == MEMORY_TOP:
            features.add("bitmap_at_top")
    if scan.count_addr + 8 == MEMORY_TOP:
        features.add("count_at_top")

    for _, name, start, end in result.reads:
        for boundary, step in BOUNDARIES.items():
            if start // step != (end - 1) // step:
                features.add(f"{name}_cross_{boundary}")
        if end == MEMORY_TOP:
            features.add(f"{name}_at_top")

    for lane_index, info in result.lanes.items():
        nulls = info["row_null"]
        op = info["op"]
        features.add(f"op.{OP_NAMES.get(op, op)}")
        column = builder.columns[scan.lanes[lane_index].column]
        if op in (OP_ANY, OP_ALL):
            features.add(f"elem_op.{OP_NAMES.get(info['elem_op'], info['elem_op'])}")
        if _longest_run(nulls) >= 8:
            features.add("null_run")
        if info["invert"] and any(nulls):
            if op == OP_IS_NULL:
                features.add("invert_is_null")
            elif op == OP_IS_NOT_NULL:
                features.add("invert_is_not_null")
            else:
                features.add("invert_null_rows")
        if info.get("struct_null_field_valid"):
            features.add("struct_null_field_valid")
        if info["by_length"]:
            features.add("by_length")
        lengths = info.get("lengths")
        if lengths:
            live = [length for length, null in zip(lengths, nulls) if not null]
            if info["kind"] == KIND_STRING and 0 in live:
                features.add("zero_length_string")
            if info["kind"] == KIND_LIST and 0 in live:
                features.add("empty_list")
                if op == OP_ALL:
                    features.add("all_over_empty_list")
            if any(length and null for length, null in zip(lengths, nulls)):
                features.add("null_row_with_elements")
            if column.ctype.elem_nullable and not any(lengths) and info["first_offset"] % 8:
                features.add("elem_validity_empty_mid_byte")
            text = "".join("9" if length == 9 else "0" if length == 0 else "x"
                           for length in lengths)
            if "90909090" in text:
                features.add("strings_9_empty")
        values = info["values"]
        if info["kind"] == KIND_LIST:
            if any(row is not None and not null and None in row for row, null in zip(values, nulls)):
                features.add("null_element")
        if any(isinstance(value, float) and value != value
               for value, null in zip(values, nulls) if not null):
            features.add("float_nan")
    return features


# case groups
def _modes(index):
    order = ("row", "chunk", "burst")
    return {"values": order[index % 3], "offsets": order[(index + 1) % 3],
            "validity": order[(index + 2) % 3], "elem_validity": "any"}


def _mid_byte(rng, rows, span=120):
    """A first row that is not a multiple of 8, leaving at least half the rows after it."""
    return rng.randrange(0, min(span, rows // 2) // 8) * 8 + rng.randrange(1, 8)


def type_case(set_name, type_name, index, params, rng):
    builder = CaseBuilder(set_name, "type_" + type_name.replace("<", "_").replace(">", "")
                          .replace("?", "_nullable").replace(":", "_").replace(",", "_"), rng)
    rows = rng.randint(*params["rows"])
    nullable = index % 4 != 3
    column = make_column(type_name, rows, rng, params["null_fraction"], nullable)
    column_index = builder.add_column(column, _modes(index))
    layout = column.ctype.layout

    def lanes(**kwargs):
        return column_lanes(builder, column_index, rng, **kwargs)

    def field_ops(op, invert=False):
        return [Predicate(op, invert=invert) for _ in column.ctype.fields] \
            if layout == "struct" else None

    # long range starting mid-byte
    first = _mid_byte(rng, rows)
    builder.add_scan(first, rows - first - rng.randrange(0, 9), lanes(),
                     combine_or=rng.random() < 0.3)

    # start on a byte but not on a 64-bit word
    first = rng.choice([row for row in range(8, rows - 40, 8) if row % 64])
    builder.add_scan(first, rng.randrange(20, rows - first), lanes(), bitmap_mode="chunk")

    # zero, one and two rows
    builder.add_scan(rng.randrange(0, rows), 0, lanes())
    builder.add_scan(_mid_byte(rng, rows), 1, lanes())
    builder.add_scan(8 * rng.randrange(0, rows // 8 - 1) + 7, 2, lanes())

    # null tests, inverted
    first = rng.randrange(0, 24)
    builder.add_scan(first, rows - first, lanes(predicate=Predicate(OP_IS_NULL, invert=True),
                                                field_ops=field_ops(OP_IS_NULL, True)))
    first = _mid_byte(rng, rows)
    builder.add_scan(first, rows - first,
                     lanes(predicate=Predicate(OP_IS_NOT_NULL, invert=True),
                           field_ops=field_ops(OP_IS_NOT_NULL, True)),
                     combine_or=True)

    # compares with invert on null rows
    first = _mid_byte(rng, rows)
    predicate = random_predicate(column, rng, invert=True)
    builder.add_scan(first, rows - first, lanes(predicate=predicate))

    # layout-specific operations
    half = rows // 2
    if layout in ("string", "binary"):
        builder.add_scan(_mid_byte(rng, rows), half,
                         lanes(predicate=random_predicate(column, rng, op=OP_STARTS_WITH)))
        builder.add_scan(_mid_byte(rng, rows), half, lanes(predicate=length_predicate(rng)))
    elif layout == "list":
        builder.add_scan(_mid_byte(rng, rows), half,
                         lanes(predicate=random_predicate(column, rng, op=OP_ANY)))
        builder.add_scan(_mid_byte(rng, rows), half,
                         lanes(predicate=random_predicate(column, rng, op=OP_ALL)))
        builder.add_scan(_mid_byte(rng, rows), half, lanes(predicate=length_predicate(rng)))

        # run TRUE, IS NULL and IS NOT NULL over the elements
        for elem_op in ELEMENT_TESTS:
            predicate = random_predicate(column, rng, op=rng.choice((OP_ANY, OP_ALL)),
                                         elem_op=elem_op)
            builder.add_scan(_mid_byte(rng, rows), half, lanes(predicate=predicate))

        # empty lists behind a first offset inside an element bitmap byte
        if column.ctype.elem_nullable:
            empty = builder.add_column(make_column(type_name, 16, rng, 0.0, lengths=(5, 0, 0, 0, 0, 0, 0, 0)),
                                       _modes(index + 1))
            builder.add_scan(9, 7, column_lanes(builder, empty, rng,
                                                predicate=Predicate(OP_ALL, elem_op=OP_IS_NOT_NULL)))
    elif layout == "struct":
        ops = [Predicate(OP_IS_NULL)] + [random_predicate(column, rng, number)
                                          for number in range(1, len(column.ctype.fields))]
        builder.add_scan(_mid_byte(rng, rows), half, lanes(field_ops=ops), combine_or=True)
    elif layout == "bool":
        builder.add_scan(_mid_byte(rng, rows), half,
                         lanes(predicate=random_predicate(column, rng, op=OP_NE)))
    else:
        builder.add_scan(_mid_byte(rng, rows), half,
                         lanes(predicate=random_predicate(column, rng, op=OP_BETWEEN)))
        prim = column.ctype.prim
        if prim.num in (NUM_SIGNED, NUM_UNSIGNED) and prim.width < 8:
            low, high = limits(prim)
            for op, constant in ((OP_LT, high + 1), (OP_GT, low - 1 if low else high + 7),
                                 (OP_LE, -(1 << 40) if low else 1 << 40)):
                builder.add_scan(_mid_byte(rng, rows), half, lanes(predicate=Predicate(op, constant)))
            builder.tags.add("const_outside_width")
        if prim and prim.num == NUM_FLOAT:
            for op in (OP_NE, OP_EQ, OP_LT):
                builder.add_scan(rng.randrange(0, 8), rows - 8,
                                 lanes(predicate=Predicate(op, float("nan") if op == OP_NE else -0.0)))
    builder.tags.add(f"case.{type_name}")
    return builder


# several columns of one batch scanned together
COMBINE_LAYOUT = (
    (0, "list<int16?>"),
    (2, "string"),
    (3, "int32"),
    (4, "struct<a:int32,b:float32>"),
    (6, "float64"),
    (7, "bool"),
)


def combine_case(set_name, number, params, rng):
    builder = CaseBuilder(set_name, f"combine_{number}", rng)
    rows = rng.randint(*params["rows"])
    lane_columns = {}
    for position, (lane, type_name) in enumerate(COMBINE_LAYOUT):
        column = make_column(type_name, rows, rng, params["null_fraction"])
        lane_columns[lane] = builder.add_column(column, _modes(position + number))

    def pick_lanes(wanted):
        chosen = {}
        for lane, column_index in lane_columns.items():
            if lane in wanted:
                chosen.update(column_lanes(builder, column_index, rng, first_lane=lane))
        return chosen

    every = {lane for lane, _ in COMBINE_LAYOUT}
    for scan_number in range(params["scans"]):
        if scan_number == 0:
            wanted = every
        else:
            wanted = set(rng.sample(sorted(every), rng.randint(2, len(every))))
        first = _mid_byte(rng, rows) if scan_number % 2 else 8 * rng.randrange(0, 12)
        builder.add_scan(first, rows - first - rng.randrange(0, 20), pick_lanes(wanted),
                         combine_or=scan_number % 2 == 1, no_bitmap=scan_number == 3,
                         bitmap_mode=rng.choice(("chunk", "burst", "any")))
    builder.add_scan(_mid_byte(rng, rows), 2, pick_lanes(every))

    # no lane enabled is refused
    builder.add_scan(_mid_byte(rng, rows), 21, {}, combine_or=number % 2 == 1, reject=(ERR_TYPE, "no_lane"))
    return builder


def struct_case(set_name, params, rng):
    builder = CaseBuilder(set_name, "struct_fields", rng)
    rows = rng.randint(*params["rows"])
    column = make_column("struct<a:int32,b:uint8,c:float64,d:fsb5>", rows, rng,
                         params["null_fraction"])
    index = builder.add_column(column, _modes(1))
    fields = len(column.ctype.fields)
    for scan_number in range(params["scans"]):
        ops = [random_predicate(column, rng, number) for number in range(fields)]
        if scan_number == 0:
            ops = [Predicate(OP_IS_NULL)] + [Predicate(OP_TRUE)] * (fields - 1)
        elif scan_number == 1:
            ops = [Predicate(OP_IS_NULL, invert=True)] + ops[1:]
        builder.add_scan(_mid_byte(rng, rows), rows - 130 + rng.randrange(0, 8),
                         column_lanes(builder, index, rng, first_lane=scan_number % 3,
                                      field_ops=ops),
                         combine_or=scan_number % 2 == 0)
    return builder


def strings_case(set_name, params, rng):
    builder = CaseBuilder(set_name, "strings_9_empty", rng)
    rows = params["rows"]
    text = builder.add_column(make_column("string", rows, rng, params["null_fraction"],
                                          lengths=(9, 0)), _modes(0))
    raw = builder.add_column(make_column("binary", rows, rng, 0.0, lengths=(9, 0)), _modes(1))
    for scan_number in range(params["scans"]):
        column_index = text if scan_number % 2 == 0 else raw
        column = builder.columns[column_index]
        predicate = length_predicate(rng) if scan_number == 2 else random_predicate(column, rng)
        first = _mid_byte(rng, rows)
        builder.add_scan(first, rows - first - rng.randrange(0, 8),
                         {0: LaneSpec(column_index, predicate)})
    builder.add_scan(3, rows - 3, {0: LaneSpec(text, Predicate(OP_STARTS_WITH, b"", invert=True)),
                                   1: LaneSpec(raw, Predicate(OP_EQ, b""))}, combine_or=True)
    return builder


# buffers and results that end exactly at the top of memory
def top_cases(set_name, params, rng):
    cases = []
    rows = params["rows"]

    builder = CaseBuilder(set_name, "top_values", rng)
    column = builder.add_column(make_column("int32", rows, rng, 0.2), top="values")
    builder.add_scan(5, rows - 5, column_lanes(builder, column, rng))
    builder.add_scan(rows - 1, 1, column_lanes(builder, column, rng))
    builder.add_scan(rows - 70, 30, column_lanes(builder, column, rng))
    cases.append(builder)

    builder = CaseBuilder(set_name, "top_validity", rng)
    column = builder.add_column(make_column("uint16", rows, rng, 0.3), top="validity")
    builder.add_scan(9, rows - 9, column_lanes(builder, column, rng,
                                               predicate=Predicate(OP_IS_NULL, invert=True)))
    builder.add_scan(rows - 2, 2, column_lanes(builder, column, rng))
    cases.append(builder)

    builder = CaseBuilder(set_name, "top_offsets", rng)
    column = builder.add_column(make_column("string", rows - 1, rng, 0.2), top="offsets")
    builder.add_scan(1, rows - 2, column_lanes(builder, column, rng))
    builder.add_scan(rows - 2, 1, column_lanes(builder, column, rng))
    cases.append(builder)

    # trim the last string so the characters end on an 8-byte boundary at the top
    builder = CaseBuilder(set_name, "top_chars", rng)
    strings = make_column("binary", rows, rng, 0.0)
    total = sum(len(value) for value in strings.values)
    strings.values[-1] = strings.values[-1] + bytes([0x5A]) * ((8 - total % 8) % 8)
    column = builder.add_column(strings, top="values")
    builder.add_scan(7, rows - 7, column_lanes(builder, column, rng))
    builder.add_scan(rows - 1, 1, column_lanes(builder, column, rng,
                                               predicate=length_predicate(rng)))
    cases.append(builder)

    builder = CaseBuilder(set_name, "top_result", rng)
    column = builder.add_column(make_column("int64", rows, rng, 0.2))
    builder.add_scan(0, 64 * (rows // 64), column_lanes(builder, column, rng), bitmap_top=True)
    cases.append(builder)

    builder = CaseBuilder(set_name, "top_count", rng)
    column = builder.add_column(make_column("int64", rows, rng, 0.2))
    builder.add_scan(3, rows - 3, column_lanes(builder, column, rng), count_top=True)
    cases.append(builder)
    return cases


# descriptors the scheduler must refuse
def reject_case(set_name, params, rng):
    builder = CaseBuilder(set_name, "reject", rng)
    rows = params["rows"]
    if rows < 100:
        raise ModelError("reject cases need at least 100 rows to pass the top of memory")
    number = builder.add_column(make_column("int64", rows, rng, 0.2))
    text = builder.add_column(make_column("string", rows, rng, 0.2))
    group = builder.add_column(make_column("struct<a:int16>", rows, rng, 0.2))
    place = builder.placements

    def lanes(column):
        return column_lanes(builder, column, rng)

    near_top = MEMORY_TOP - 64
    refusals = [
        (number, {}, ERR_RANGE, "bitmap_range", {"bitmap_addr": MEMORY_TOP - 8}),
        (number, {number: {"values": near_top}}, ERR_RANGE, "values_range", {}),
        (number, {number: {"validity": MEMORY_TOP - 8}}, ERR_RANGE, "validity_range", {}),
        (text, {text: {"offsets": near_top}}, ERR_RANGE, "offsets_range", {}),
        (group, {group: {"struct_validity": MEMORY_TOP - 8}}, ERR_RANGE, "struct_validity_range", {}),
        (number, {number: {"values": place[number]["values"] + 4}}, ERR_ALIGN, "values_align", {}),
        (number, {number: {"validity": place[number]["validity"] + 4}}, ERR_ALIGN,
         "validity_align", {}),
        (text, {text: {"offsets": place[text]["offsets"] + 4}}, ERR_ALIGN, "offsets_align", {}),
        (number, {}, ERR_ALIGN, "bitmap_align", {"bitmap_addr": None}),
    ]
    for column, override, code, reason, extra in refusals:
        if "bitmap_addr" in extra and extra["bitmap_addr"] is None:
            extra = {"bitmap_addr": builder._output_area(24, "any", False) + 4}
        first = rng.randrange(1, 8) + 8 * rng.randrange(0, 3)
        builder.add_scan(first, rows - first - 1, lanes(column), reject=(code, reason),
                         override=override, **extra)
        builder.add_scan(_mid_byte(rng, rows), rows // 2, lanes(column))
    return builder


# long scans for the rate runs
def rate_cases(set_name, params, rng):
    cases = []
    lane_bytes_per_second = params["lane_bytes_per_second"]
    refresh_seconds = params["refresh_interval_us"] * 1e-6
    rows = params["int64_rows"]
    seconds = rows * 8 / lane_bytes_per_second
    if seconds < params["refresh_intervals"] * refresh_seconds:
        raise ModelError(f"int64 rate scan of {rows} rows lasts {seconds * 1e6:.0f} us at lane "
                         f"speed, under {params['refresh_intervals']} refresh intervals")

    builder = CaseBuilder(set_name, "rate_int64", rng)
    column = builder.add_column(make_column("int64", rows, rng, 0.01), {"values": "any"})
    builder.add_scan(0, rows, {0: LaneSpec(column, Predicate(OP_GT, 0))})
    builder.tags.add("rate.int64_refresh")
    cases.append(builder)

    for label, lengths in (("empty", (0,)), ("one", (1,)), ("nine", (9,)),
                           ("mixed", (0, 0, 0, 9))):
        builder = CaseBuilder(set_name, f"rate_string_{label}", rng)
        null_fraction = 0.2 if label == "mixed" else 0.0
        column = builder.add_column(make_column("string", params["string_rows"], rng,
                                                null_fraction, lengths=lengths))
        builder.add_scan(0, params["string_rows"],
                         {0: LaneSpec(column, Predicate(OP_LT, b"c"))})
        builder.tags.add(f"rate.string_{label}")
        cases.append(builder)

    builder = CaseBuilder(set_name, "rate_list_mostly_empty", rng)
    lengths = [0] * 9 + [1, 2, 4]
    column = builder.add_column(make_column("list<int16>", params["list_rows"], rng, 0.0,
                                            lengths=lengths))
    builder.add_scan(0, params["list_rows"],
                     {0: LaneSpec(column, Predicate(OP_ANY, 0, elem_op=OP_GT))})
    builder.tags.add("rate.list_mostly_empty")
    cases.append(builder)

    # strings alternating 9 bytes and empty, two rows in two beats
    builder = CaseBuilder(set_name, "rate_string_nine_empty", rng)
    column = builder.add_column(make_column("string", params["string_rows"], rng, 0.0, lengths=(9, 0)))
    builder.add_scan(0, params["string_rows"], {0: LaneSpec(column, Predicate(OP_LT, b"c"))})
    builder.tags.add("rate.string_nine_empty")
    cases.append(builder)
    return cases


# Long one-column scans for the rate runs. Each must move enough bytes to last
# the given number of refresh intervals even at the SDRAM peak, so that no
# measured rate rests on a scan that missed the refresh cost.
def long_scan_cases(set_name, params, rng):
    cases = []
    least_seconds = params["refresh_intervals"] * params["refresh_interval_us"] * 1e-6
    peak = params["sdram_peak_bytes_per_second"]
    for name, spec in params["cases"].items():
        rows, first = spec["rows"], spec.get("first_row", 0)
        lengths = tuple(spec["lengths"]) if "lengths" in spec else None
        builder = CaseBuilder(set_name, name, rng)
        column = builder.add_column(make_column(spec["type"], rows, rng, spec.get("null_fraction", 0.0),
                                                lengths=lengths,
                                                elem_null_fraction=spec.get("elem_null_fraction", 0.2)),
                                    {"values": "any"})

        # pick a predicate that reads every byte of the column
        layout = builder.columns[column].ctype.layout
        if layout in ("string", "binary"):
            predicate = Predicate(OP_LT, b"c")
        elif layout == "list":
            predicate = Predicate(OP_ANY, 0, elem_op=OP_GT)
        else:
            predicate = Predicate(OP_GT, 0)
        builder.add_scan(first, rows - first, {0: LaneSpec(column, predicate)})

        # check the scan's length at the SDRAM peak
        buffers = builder.placed[column]
        moved = (rows - first + 7) // 8 + sum(len(data) for data in (
            buffers.validity, buffers.offsets, buffers.values, buffers.elem_validity) if data is not None)
        if moved / peak < least_seconds:
            raise ModelError(f"{builder.name}: {moved} bytes last {moved / peak * 1e6:.0f} us at the SDRAM peak, "
                             f"under {params['refresh_intervals']} refresh intervals; add rows")
        builder.tags.add(f"long.{name}")
        cases.append(builder)
    return cases


# Back-to-back one-lane scans of a set length over one column, to show the
# scan length from which the fixed cost of a scan no longer holds the rate
# under its bar. Each scan starts mid-byte where the last one ended.
def short_scan_cases(set_name, params, rng):
    cases = []
    for name, spec in params["cases"].items():
        length, scans = spec["scan_rows"], spec["scans"]
        rows = 5 + length * scans
        builder = CaseBuilder(set_name, name, rng)
        lengths = tuple(spec["lengths"]) if "lengths" in spec else None
        column = builder.add_column(make_column(spec["type"], rows, rng, spec.get("null_fraction", 0.0),
                                                lengths=lengths), {"values": "any"})
        for number in range(scans):
            builder.add_scan(5 + number * length, length, {0: LaneSpec(column, Predicate(OP_LT, b"c"))})
        builder.tags.add(f"short.{name}")
        cases.append(builder)
    return cases


def generate_cases(set_name, config, out_dir, progress):
    """Build, check and write every scan case of a set."""
    seed = config["seed"]
    records = []
    builders = []

    def rng_for(label):
        return random.Random(f"{seed}:{set_name}:{label}")

    groups = config["groups"]
    if "types" in groups:
        params = groups["types"]
        for index, type_name in enumerate(params["types"]):
            parse_type(type_name)
            builders.append(lambda index=index, type_name=type_name: type_case(
                set_name, type_name, index, params, rng_for(type_name)))
    if "combine" in groups:
        for number in range(groups["combine"]["cases"]):
            builders.append(lambda number=number: combine_case(
                set_name, number, groups["combine"], rng_for(f"combine{number}")))
    if "struct" in groups:
        builders.append(lambda: struct_case(set_name, groups["struct"], rng_for("struct")))
    if "strings_9_empty" in groups:
        builders.append(lambda: strings_case(set_name, groups["strings_9_empty"],
                                             rng_for("strings")))
    if "top" in groups:
        builders.append(lambda: top_cases(set_name, groups["top"], rng_for("top")))
    if "reject" in groups:
        builders.append(lambda: reject_case(set_name, groups["reject"], rng_for("reject")))
    if "rate" in groups:
        builders.append(lambda: rate_cases(set_name, groups["rate"], rng_for("rate")))
    if "long_scans" in groups:
        builders.append(lambda: long_scan_cases(set_name, groups["long_scans"], rng_for("long_scans")))
    if "short_scans" in groups:
        builders.append(lambda: short_scan_cases(set_name, groups["short_scans"], rng_for("short_scans")))

    for make in builders:
        made = make()
        for builder in made if isinstance(made, list) else [made]:
            record = builder.finish(out_dir)
            progress(f"case {record.name}: {record.scans} scans, {record.loaded_bytes} bytes loaded"
                     + (f", {len(record.problems)} PROBLEMS" if record.problems else ""))
            for problem in record.problems[:10]:
                progress(f"  FAIL {problem}")
            records.append(record)
    return records


def required_features(config):
    required = set(config.get("require", []))
    types = config["groups"].get("types", {}).get("types", [])
    for type_name in types:
        name = parse_type(type_name).name
        required.add(f"type.{name}")
        for rows in (0, 1, 2):
            required.add(f"rows_{rows}.{name}")
    return required

