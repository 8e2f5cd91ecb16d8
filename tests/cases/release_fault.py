"""Copies a hash file with one entry's hash changed and with another entry left out, and a DEF with its first
placed cell moved one site."""
import re
import sys

hashes_in, changed_entry, changed_out, dropped_entry, dropped_out, def_in, def_out = sys.argv[1:8]

with open(hashes_in) as source:
    lines = source.readlines()
entries = [line.split()[1] if not line.startswith('#') and len(line.split()) == 2 else None for line in lines]
for entry in (changed_entry, dropped_entry):
    if entries.count(entry) != 1:
        sys.exit('release_fault: no single entry for ' + entry + ' in ' + hashes_in)

with open(changed_out, 'w') as target:
    for line, entry in zip(lines, entries):
        if entry == changed_entry:
            digit = '1' if line[0] == '0' else '0'
            print('release_fault: hash of', entry, 'changed from', line[:8] + '... to', digit + line[1:8] + '...')
            line = digit + line[1:]
        target.write(line)

with open(dropped_out, 'w') as target:
    target.writelines(line for line, entry in zip(lines, entries) if entry != dropped_entry)
print('release_fault: entry of', dropped_entry, 'left out')

moved = False
with open(def_in) as source, open(def_out, 'w') as target:
    for line in source:
        if not moved:
            match = re.search(r'\+ PLACED \( (\d+) (\d+) \)', line)
            if match:
                x = int(match.group(1)) + 480
                print('release_fault: moved one site east:', line.strip())
                line = line[:match.start(1)] + str(x) + line[match.end(1):]
                moved = True
        target.write(line)
if not moved:
    sys.exit('release_fault: no placed cell in ' + def_in)
