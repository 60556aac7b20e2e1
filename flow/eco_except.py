#!/usr/bin/env python3
# Cells of the start DEF that the ECO'd DEF no longer holds, as the except list of sign-off's [frozen] table
import re
import sys


def components(path):
    names = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
                if match:
                    names[match.group(1)] = match.group(2)
    return names


start = components(sys.argv[1])
final = components(sys.argv[2])
if not start or not final:
    sys.exit('eco_except: no components read')

# fill is placed again around the new cells, so it is not a removed cell
removed = sorted(name for name, master in start.items()
                 if name not in final and not master.startswith(('sg13g2_fill', 'sg13g2_decap')))
print('except = [')
for index in range(0, len(removed), 6):
    print('    ' + ', '.join('"%s"' % name for name in removed[index:index + 6]) + ',')
print(']')
