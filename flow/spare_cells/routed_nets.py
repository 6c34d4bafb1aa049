"""Copies the wiring of the named nets out of a routed DEF into a DEF of its own."""
import re
import sys


def main():
    routed_def, names_file, output = sys.argv[1:4]
    names = set()
    for path in names_file.split(','):
        with open(path) as file:
            names.update(line.strip() for line in file if line.strip())
    with open(routed_def) as file:
        text = file.read()
    header = re.search(r'^(.*?)^DIEAREA', text, re.S | re.M)
    nets = re.search(r'^NETS \d+ ;\n(.*?)^END NETS', text, re.S | re.M)
    if header is None or nets is None:
        sys.exit(f'FAIL {routed_def}: no header or NETS section')
    entries = {}
    for entry in re.findall(r'^    - .*?;\n', nets.group(1), re.S | re.M):
        entries[entry.split()[1]] = entry
    missing = sorted(names - entries.keys())
    if missing:
        sys.exit(f'FAIL {routed_def}: {len(missing)} nets missing, {missing[0]} first')
    unrouted = sorted(name for name in names if '+ ROUTED' not in entries[name])
    with open(output, 'w') as file:
        file.write(header.group(1))
        file.write(f'NETS {len(names)} ;\n')
        for name in sorted(names):
            file.write(entries[name])
        file.write('END NETS\nEND DESIGN\n')
    print(f'{len(names)} nets copied from {routed_def}, {len(unrouted)} without wires')


if __name__ == '__main__':
    main()
