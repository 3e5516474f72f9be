#!/usr/bin/env python3
"""Write a copy of a routed DEF in which one signal net alone keeps its routing.

Components, pins and special nets stay as they are; every other signal net is left out, so an
extraction of the copy takes seconds.  With --reverse the net's routing statements (its paths and
vias) are written in the opposite order: the shapes are the same, only their order in the file
changes.  Used by 'make extract-order' to show how an extraction depends on that order.

    def_one_net.py IN.def NET OUT.def [--reverse]
"""
import re
import sys


def main(argv):
    args = [a for a in argv[1:] if not a.startswith('--')]
    reverse = '--reverse' in argv[1:]
    if len(args) != 3:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    src_path, net, out_path = args
    lines = open(src_path).read().split('\n')
    out = []
    found = None
    i = 0
    while i < len(lines):
        line = lines[i]
        if not line.startswith('NETS '):
            out.append(line)
            i += 1
            continue
        nets = []
        i += 1
        while i < len(lines) and not lines[i].startswith('END NETS'):
            if lines[i].lstrip().startswith('- '):
                nets.append([lines[i]])
            elif nets:
                nets[-1].append(lines[i])
            i += 1
        if i == len(lines):
            print(f'FAIL {src_path}: NETS has no END NETS', file=sys.stderr)
            return 1
        for one in nets:
            if one[0].split()[1] == net:
                found = one
        if found is None:
            print(f'FAIL {src_path}: no net {net}', file=sys.stderr)
            return 1
        text = '\n'.join(found)
        if reverse:
            match = re.search(r'\+ ROUTED (.*?)\s*;\s*$', text, re.S)
            if not match:
                print(f'FAIL {net}: no ROUTED statement', file=sys.stderr)
                return 1
            paths = [p.strip() for p in re.split(r'\s+NEW\s+', match.group(1))]
            text = (text[:match.start()] + '+ ROUTED ' + '\n      NEW '.join(reversed(paths)) + ' ;')
        out += ['NETS 1 ;', text, 'END NETS']
        i += 1
    if found is None:
        print(f'FAIL {src_path}: no NETS section', file=sys.stderr)
        return 1
    open(out_path, 'w').write('\n'.join(out))
    print(f'{out_path}: {net} alone, {"reversed" if reverse else "in the order written"}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
