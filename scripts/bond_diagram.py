#!/usr/bin/env python3
"""usage: bond_diagram.py DEF PADS IMAGE LIST [--plan PLAN] [--reference PADS LIST]

Bonds every pad of the layout (DEF, with its pad list PADS from report_pads.tcl) to a lead of the assumed
80-lead flat pack, draws the bond diagram into IMAGE (PNG) and writes the pad-to-lead list into LIST. Cell sizes
come from the LEF files in LEF_FILES. PLAN may change the lead frame (set NAME VALUE) or bond a pad to another
lead (bond PAD LEAD). With --reference, every pad and every lead must carry the same port, side, cell, instance,
direction and drive as in the two reference lists (a pad list and a pad-to-lead list), whatever the pads' positions.

Exits 1 when a wire breaks a bond rule or the pinout differs from the reference, 2 when an input can't be read.
"""
import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Assumed lead frame, in um from the die's centre. Leads run counter-clockwise seen from the lid, lead 1 at the
# north end of the west row, 20 a side.
FRAME = {
    'leads_per_side': 20,
    'tip_row_west': 2400.0, 'tip_row_east': 2400.0, 'tip_row_north': 2100.0, 'tip_row_south': 2100.0,
    'tip_pitch_west': 175.0, 'tip_pitch_east': 175.0, 'tip_pitch_north': 250.0, 'tip_pitch_south': 250.0,
    'cavity_x': 4400.0, 'cavity_y': 3800.0, 'die_clearance': 250.0,
    'longest_wire': 2500.0, 'smallest_angle': 40.0,
}
FINGER_WIDTH = 100.0
FINGER_LENGTH = 400.0
WIRE_WIDTH = 25.0

# seal ring as the kit's generator draws it, inside the die edge
SEAL_RING = (25.0, 36.4)

SIDES = ['west', 'north', 'east', 'south']
PAD_COLUMNS = ['pad', 'side', 'x_um', 'y_um', 'cell', 'instance', 'carries', 'direction', 'drive']
LEAD_COLUMNS = ['lead', 'pad', 'side', 'x_um', 'y_um', 'cell', 'carries', 'direction', 'drive', 'wire_um', 'angle_deg']


class InputError(Exception):
    pass


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            found = re.match(r'\s*MACRO\s+(\S+)', line)
            if found:
                macro = found.group(1)
                continue
            found = re.match(r'\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)', line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    design = None
    cells = {}
    statement = ''
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if section is None:
                if line.startswith('DESIGN '):
                    design = line.split()[1]
                elif line.startswith('UNITS DISTANCE MICRONS'):
                    units = float(line.split()[3])
                elif line.startswith('DIEAREA'):
                    numbers = [float(n) for n in re.findall(r'-?\d+', line)]
                    if len(numbers) != 4:
                        raise InputError(f'DIEAREA not understood: {line}')
                    die = numbers
                elif line.startswith('COMPONENTS'):
                    section = 'components'
                continue
            if line.startswith('END COMPONENTS'):
                break
            statement = f'{statement} {line}'
            if not line.endswith(';'):
                continue
            fields = statement.split()
            statement = ''
            if len(fields) < 3 or fields[0] != '-':
                raise InputError(f'component not understood: {" ".join(fields)}')
            name, master = fields[1], fields[2]
            if not (master.startswith('bondpad') or master.startswith('sg13g2_IOPad')):
                continue
            found = re.search(r'\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', ' '.join(fields))
            if not found or master not in sizes:
                raise InputError(f'no placement or size for {name} ({master})')
            width, height = sizes[master]
            if found.group(3) in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            x, y = float(found.group(1)) / units, float(found.group(2)) / units
            cells[name] = (x, y, x + width, y + height)
    if units is None or die is None or design is None:
        raise InputError(f'{path} has no DESIGN, UNITS or DIEAREA')
    return design, [v / units for v in die], cells


def read_pads(path):
    pads = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[:9] != PAD_COLUMNS:
            raise InputError(f'{path}: header not understood: {" ".join(header)}')
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 9 or fields[1] not in SIDES or not fields[0].isdigit():
                raise InputError(f'{path} line {number} not understood: {line.strip()}')
            pads.append(dict(zip(header, fields)))
    if [int(pad['pad']) for pad in pads] != list(range(1, len(pads) + 1)):
        raise InputError(f'{path}: pads are not numbered 1 to {len(pads)} in order')
    return pads


def read_leads(path):
    leads = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != LEAD_COLUMNS:
            raise InputError(f'{path}: header not understood: {" ".join(header)}')
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != len(header) or not fields[0].isdigit():
                raise InputError(f'{path} line {number} not understood: {line.strip()}')
            leads.setdefault(int(fields[0]), []).append(dict(zip(header, fields)))
    if sorted(leads) != list(range(1, len(leads) + 1)):
        raise InputError(f'{path}: leads are not numbered 1 to {len(leads)}')
    return leads


def pinout_faults(pads, leads, reference_pads, reference_leads, names):
    # positions and wires may differ, the pins may not
    def pad_text(pad):
        return f'{pad["carries"]} ({pad["side"]}, {pad["cell"]}, {pad["instance"]}, {pad["direction"]}, {pad["drive"]})'

    def lead_text(rows):
        bonded = [row for row in rows if row['pad'] != '-']
        if not bonded:
            return 'free'
        return ' and '.join(f'pad {row["pad"]} ({row["carries"]}, {row["side"]}, {row["cell"]}, {row["direction"]}, '
                            f'{row["drive"]})' for row in bonded)

    faults = []
    for kind, ours, theirs, text, name in (
            ('pad', {int(pad['pad']): pad for pad in pads}, {int(pad['pad']): pad for pad in reference_pads},
             pad_text, names[0]),
            ('lead', leads, reference_leads, lead_text, names[1])):
        for number in sorted(set(ours) | set(theirs)):
            here = text(ours[number]) if number in ours else 'none'
            there = text(theirs[number]) if number in theirs else 'none'
            if here != there:
                faults.append((kind, number, f'{kind} {number}: {here} here, {there} in {name}'))
    return faults


def read_plan(path, frame):
    bonds = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split('#')[0].split()
        if not fields:
            continue
        if fields[0] == 'set' and len(fields) == 3 and fields[1] in frame:
            frame[fields[1]] = float(fields[2])
        elif fields[0] == 'bond' and len(fields) == 3 and fields[1].isdigit() and fields[2].isdigit():
            bonds[int(fields[1])] = int(fields[2])
        else:
            raise InputError(f'{path} line {number} not understood: {line.strip()}')
    return bonds


def lead_tip(lead, frame, centre):
    per_side = int(frame['leads_per_side'])
    side = ['west', 'south', 'east', 'north'][(lead - 1) // per_side]
    step = (lead - 1) % per_side - (per_side - 1) / 2
    row, pitch = frame[f'tip_row_{side}'], frame[f'tip_pitch_{side}']
    x, y = centre
    position = {'west': (x - row, y - step * pitch), 'south': (x + step * pitch, y - row),
                'east': (x + row, y + step * pitch), 'north': (x - step * pitch, y + row)}
    return side, position[side]


def side_leads(side, frame):
    # leads of one side in ring order (clockwise seen from the lid, as the pads are numbered)
    per_side = int(frame['leads_per_side'])
    last = {'west': per_side, 'north': 4 * per_side, 'east': 3 * per_side, 'south': 2 * per_side}[side]
    return [last - slot for slot in range(per_side)]


def assign(pads, frame):
    # A side's own pads take the leads in the middle of its row. Pads beyond the row's count go round the
    # corners, half each way, onto the end leads of the neighbouring rows.
    per_side = int(frame['leads_per_side'])
    lead_of = {}
    taken = {}
    for index, side in enumerate(SIDES):
        own = [pad for pad in pads if pad['side'] == side]
        over = max(0, len(own) - per_side)
        back, forward = own[:over // 2], own[len(own) - (over - over // 2):]
        middle = own[len(back):len(own) - len(forward)]
        start = (per_side - len(middle)) // 2
        previous = side_leads(SIDES[index - 1], frame)
        following = side_leads(SIDES[(index + 1) % 4], frame)
        here = side_leads(side, frame)
        placed = [(pad, previous[per_side - len(back) + k]) for k, pad in enumerate(back)]
        placed += [(pad, here[start + k]) for k, pad in enumerate(middle)]
        placed += [(pad, following[k]) for k, pad in enumerate(forward)]
        for pad, lead in placed:
            if lead in taken:
                raise InputError(f'lead {lead} is wanted by pads {taken[lead]} and {pad["pad"]}: the frame has no room')
            taken[lead] = pad['pad']
            lead_of[int(pad['pad'])] = lead
    return lead_of


def finger(lead, frame, centre):
    side, (x, y) = lead_tip(lead, frame, centre)
    out = {'west': (-1, 0), 'east': (1, 0), 'north': (0, 1), 'south': (0, -1)}[side]
    across = (abs(out[1]) * FINGER_WIDTH / 2, abs(out[0]) * FINGER_WIDTH / 2)
    end = (x + out[0] * FINGER_LENGTH, y + out[1] * FINGER_LENGTH)
    box = (min(x - across[0], end[0] - across[0]), min(y - across[1], end[1] - across[1]),
           max(x + across[0], end[0] + across[0]), max(y + across[1], end[1] + across[1]))
    return side, out, end, box


def check_frame(frame, centre):
    # fingers apart, and every tip on the shelf outside the cavity
    leads = 4 * int(frame['leads_per_side'])
    boxes = [finger(lead, frame, centre)[3] for lead in range(1, leads + 1)]
    for i in range(leads):
        for j in range(i + 1, leads):
            a, b = boxes[i], boxes[j]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                raise InputError(f'the lead frame puts the fingers of leads {i + 1} and {j + 1} on each other')
    for side in SIDES:
        half = frame['cavity_x' if side in ('west', 'east') else 'cavity_y'] / 2
        if frame[f'tip_row_{side}'] < half:
            raise InputError(f'the {side} lead tips lie inside the cavity')


def crossing(first, second):
    (a, b), (c, d) = first, second

    def turn(p, q, r):
        value = (q[0] - p[0]) * (r[1] - p[1]) - (q[1] - p[1]) * (r[0] - p[0])
        return (value > 1e-9) - (value < -1e-9)

    def within(p, q, r):
        return min(p[0], q[0]) - 1e-9 <= r[0] <= max(p[0], q[0]) + 1e-9 and \
            min(p[1], q[1]) - 1e-9 <= r[1] <= max(p[1], q[1]) + 1e-9

    turns = turn(a, b, c), turn(a, b, d), turn(c, d, a), turn(c, d, b)
    if turns[0] * turns[1] < 0 and turns[2] * turns[3] < 0:
        return True
    return any(t == 0 and within(p, q, r) for t, (p, q, r) in
               zip(turns, [(a, b, c), (a, b, d), (c, d, a), (c, d, b)]))


def draw(path, design, die, cells, pads, wires, faulty, frame, lead_of):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('bond')
    styles = [
        ('cavity', '#c8c8c8', '#f4f4f4'),
        ('die', '#404040', '#e8eef4'),
        ('seal', '#7f7f7f', '#7f7f7f'),
        ('cell', '#8ea9c8', '#d4e0ee'),
        ('bond', '#b8860b', '#e0b040'),
        ('finger', '#b8860b', '#e0b040'),
        ('free', '#a0a0a0', '#d8d8d8'),
        ('wire', '#1f4e9a', '#1f4e9a'),
        ('fault', '#d00000', '#d00000'),
        ('text', '#000000', '#000000'),
    ]
    layers = {style[0]: layout.layer(number + 1, 0) for number, style in enumerate(styles)}
    shapes = {name: top.shapes(layer) for name, layer in layers.items()}
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    font = db.TextGenerator.default_generator()

    def label(text, x, y, height):
        region = font.text(text, layout.dbu, height)
        box = region.bbox()
        shift = db.Trans(int(x / layout.dbu - box.center().x), int(y / layout.dbu - box.center().y))
        shapes['text'].insert(region.transformed(shift))

    def box(name, x0, y0, x1, y1):
        shapes[name].insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    box('cavity', centre[0] - frame['cavity_x'] / 2, centre[1] - frame['cavity_y'] / 2,
        centre[0] + frame['cavity_x'] / 2, centre[1] + frame['cavity_y'] / 2)
    box('die', *die)
    ring = db.Region(db.DBox(*die).enlarged(-SEAL_RING[0], -SEAL_RING[0]).to_itype(layout.dbu)) - \
        db.Region(db.DBox(*die).enlarged(-SEAL_RING[1], -SEAL_RING[1]).to_itype(layout.dbu))
    shapes['seal'].insert(ring)

    for pad in pads:
        cell = cells[pad['instance']]
        bond = cells[f'IO_BOND_{pad["instance"]}']
        box('cell', *cell)
        box('bond', *bond)
        label(pad['pad'], (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2, 36)

    used = set(lead_of.values())
    for lead in range(1, 4 * int(frame['leads_per_side']) + 1):
        side, out, end, outline = finger(lead, frame, centre)
        box('finger' if lead in used else 'free', *outline)
        text = str(lead) if lead in used else f'{lead} NC'
        shift = 110 + (60 if lead not in used and out[0] else 0)
        label(text, end[0] + out[0] * shift, end[1] + out[1] * shift, 70)

    label(f'{design} in the assumed 80-lead flat pack, seen from the lid', centre[0],
          centre[1] + max(frame['tip_row_north'], frame['tip_row_south']) + FINGER_LENGTH + 330, 90)

    for number, (start, end) in wires.items():
        path_shape = db.DPath([db.DPoint(*start), db.DPoint(*end)], WIRE_WIDTH)
        shapes['fault' if number in faulty else 'wire'].insert(path_shape)

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = 'bond'
    for number, (_, frame_color, fill_color) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f'{number + 1}/0@1'
        node.frame_color = int(frame_color[1:], 16)
        node.fill_color = int(fill_color[1:], 16)
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    extent = max(frame['tip_row_west'], frame['tip_row_east'], frame['tip_row_north'], frame['tip_row_south'])
    half = extent + FINGER_LENGTH + 350
    window = db.DBox(centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half)
    view.save_image_with_options(path, 2400, 2400, 0, 0, 0, window, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[1])
    parser.add_argument('layout')
    parser.add_argument('pads')
    parser.add_argument('image')
    parser.add_argument('list')
    parser.add_argument('--plan')
    parser.add_argument('--reference', nargs=2, metavar=('PADS', 'LIST'))
    arguments = parser.parse_args()

    frame = dict(FRAME)
    try:
        if 'LEF_FILES' not in os.environ:
            raise InputError('LEF_FILES is not set')
        sizes = read_sizes(os.environ['LEF_FILES'].split())
        design, die, cells = read_def(arguments.layout, sizes)
        pads = read_pads(arguments.pads)
        bonds = read_plan(arguments.plan, frame) if arguments.plan else {}
        if arguments.reference:
            reference_pads = read_pads(arguments.reference[0])
            reference_leads = read_leads(arguments.reference[1])
        for pad in pads:
            for name in (pad['instance'], f'IO_BOND_{pad["instance"]}'):
                if name not in cells:
                    raise InputError(f'pad {pad["pad"]}: no {name} in {arguments.layout}')
        bond_pads = [name for name in cells if name.startswith('IO_BOND_')]
        if len(bond_pads) != len(pads):
            raise InputError(f'{len(bond_pads)} bond pads in the layout, {len(pads)} in the pad list')
        check_frame(frame, ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2))
        lead_of = assign(pads, frame)
        for number, lead in bonds.items():
            if not 1 <= number <= len(pads) or not 1 <= lead <= 4 * int(frame['leads_per_side']):
                raise InputError(f'the plan bonds pad {number} to lead {lead}, and one of them does not exist')
        lead_of.update(bonds)
    except (InputError, OSError) as error:
        print(f'bond_diagram: {error}')
        return 2

    leads = 4 * int(frame['leads_per_side'])
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    faults = []
    faulty = set()

    # die in the cavity
    width, height = die[2] - die[0], die[3] - die[1]
    for size, room, axis in ((width, frame['cavity_x'], 'x'), (height, frame['cavity_y'], 'y')):
        if size + 2 * frame['die_clearance'] > room:
            faults.append(f'the die ({size:.0f} um in {axis}) leaves less than {frame["die_clearance"]:.0f} um '
                          f'to the cavity wall ({room:.0f} um)')

    # each wire's length and angle to its pad's edge
    wires = {}
    rows = []
    print(f'{"pad":>4} {"lead":>4}  {"pad side":<8} {"lead side":<9} {"length_um":>9} {"angle_deg":>9}')
    for pad in pads:
        number = int(pad['pad'])
        lead = lead_of[number]
        bond = cells[f'IO_BOND_{pad["instance"]}']
        start = ((bond[0] + bond[2]) / 2, (bond[1] + bond[3]) / 2)
        lead_side, end = lead_tip(lead, frame, centre)
        dx, dy = end[0] - start[0], end[1] - start[1]
        normal, along = {'west': (-dx, dy), 'east': (dx, dy), 'north': (dy, dx), 'south': (-dy, dx)}[pad['side']]
        length = math.hypot(dx, dy)
        angle = math.degrees(math.atan2(normal, abs(along)))
        wires[number] = (start, end)
        rows.append((lead, pad, start, length, angle))
        print(f'{number:>4} {lead:>4}  {pad["side"]:<8} {lead_side:<9} {length:>9.0f} {angle:>9.1f}')
        if length > frame['longest_wire']:
            faults.append(f'wire of pad {number} to lead {lead} is {length:.0f} um long, longer than '
                          f'{frame["longest_wire"]:.0f} um')
            faulty.add(number)
        if angle < frame['smallest_angle']:
            faults.append(f'wire of pad {number} to lead {lead} leaves its pad edge at {angle:.1f} deg, less than '
                          f'{frame["smallest_angle"]:.0f} deg')
            faulty.add(number)

    # two wires on one lead only from pads of one supply
    on_lead = {}
    for number, lead in sorted(lead_of.items()):
        on_lead.setdefault(lead, []).append(number)
    for lead, numbers in on_lead.items():
        carried = {pads[number - 1]['carries'] for number in numbers}
        kinds = {pads[number - 1]['direction'] for number in numbers}
        if len(numbers) > 1 and (len(carried) > 1 or kinds != {'supply'}):
            faults.append(f'lead {lead} joins pads {", ".join(map(str, numbers))} ({", ".join(sorted(carried))})')
            faulty.update(numbers)

    crossings = 0
    numbers = sorted(wires)
    for i, first in enumerate(numbers):
        for second in numbers[i + 1:]:
            if lead_of[first] == lead_of[second]:
                continue
            if crossing(wires[first], wires[second]):
                crossings += 1
                faults.append(f'wires of pads {first} and {second} cross '
                              f'(leads {lead_of[first]} and {lead_of[second]})')
                faulty.update((first, second))

    free = sorted(set(range(1, leads + 1)) - set(lead_of.values()))
    with open(arguments.list, 'w') as out:
        out.write(f'{"lead":<5}{"pad":<5}{"side":<7}{"x_um":>8}{"y_um":>8}  {"cell":<22}{"carries":<17}'
                  f'{"direction":<10}{"drive":<7}{"wire_um":>8}{"angle_deg":>10}\n')
        for lead in range(1, leads + 1):
            here = [row for row in rows if row[0] == lead]
            if not here:
                out.write(f'{lead:<5}{"-":<5}{"-":<7}{"-":>8}{"-":>8}  {"-":<22}{"NC":<17}{"-":<10}{"-":<7}'
                          f'{"-":>8}{"-":>10}\n')
            for _, pad, start, length, angle in here:
                out.write(f'{lead:<5}{pad["pad"]:<5}{pad["side"]:<7}{start[0]:>8.1f}{start[1]:>8.1f}  '
                          f'{pad["cell"]:<22}{pad["carries"]:<17}{pad["direction"]:<10}{pad["drive"]:<7}'
                          f'{length:>8.0f}{angle:>10.1f}\n')

    # the pinout against the reference lists
    differences = []
    if arguments.reference:
        differences = pinout_faults(pads, read_leads(arguments.list), reference_pads, reference_leads,
                                    arguments.reference)
        for kind, number, fault in differences:
            faults.append(fault)
            if kind == 'lead' and number in lead_of.values():
                faulty.update(pad for pad, lead in lead_of.items() if lead == number)

    draw(arguments.image, design, die, cells, pads, wires, faulty, frame, lead_of)

    longest = max(rows, key=lambda row: row[3])
    steepest = min(rows, key=lambda row: row[4])
    print(f'bond_diagram: {len(rows)} wires on {len(set(lead_of.values()))} of {leads} leads, '
          f'free leads {" ".join(map(str, free)) or "none"}')
    print(f'bond_diagram: longest wire {longest[3]:.0f} um (pad {longest[1]["pad"]}, lead {longest[0]}), '
          f'limit {frame["longest_wire"]:.0f} um')
    print(f'bond_diagram: smallest angle {steepest[4]:.1f} deg (pad {steepest[1]["pad"]}, lead {steepest[0]}), '
          f'limit {frame["smallest_angle"]:.0f} deg')
    print(f'bond_diagram: crossings {crossings}')
    if arguments.reference:
        print(f'bond_diagram: pinout against {" and ".join(arguments.reference)}: {len(differences)} differences')
    for fault in faults:
        print(f'fault: {fault}')
    print(f'bond_diagram: {arguments.image} and {arguments.list} written')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
