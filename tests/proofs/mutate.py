import argparse
import json
import pathlib
import re
import sys
import tomllib


def design_files(design):
    with open(design) as stream:
        return [pathlib.Path(name) for name in json.load(stream)['files']]


def apply_edit(lines, entry, replacement):
    index = entry['line'] - 1
    if index >= len(lines) or lines[index].count(entry['text']) != 1:
        sys.exit(f"{entry['file']}:{entry['line']} does not hold '{entry['text']}' once; the description no longer fits the RTL")
    lines[index] = lines[index].replace(entry['text'], replacement)


def main():
    parser = argparse.ArgumentParser(description='Writes a copy of the RTL with one survivor of the mutant check applied.')
    parser.add_argument('--mutants', default='tests/proofs/mutants.toml')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--entry', required=True)
    parser.add_argument('--variant', choices=['original', 'mutant', 'bad'], required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    with open(arguments.mutants, 'rb') as stream:
        entry = tomllib.load(stream)[arguments.entry]
    files = design_files(arguments.design)
    sources = {path: path.read_text().splitlines(keepends=True) for path in files}

    # EDIT
    if arguments.variant != 'original':
        apply_edit(sources[pathlib.Path(entry['file'])], entry, entry[arguments.variant])

    # RENAME
    # Both designs are read into one session, so the changed copy gets its own module names
    # and shares the package with the original.
    packages = [path for path, lines in sources.items() if re.search(r'^\s*package\b', ''.join(lines), re.MULTILINE)]
    if arguments.variant != 'original':
        modules = set()
        for lines in sources.values():
            modules.update(re.findall(r'^\s*module\s+(\w+)', ''.join(lines), re.MULTILINE))
        pattern = re.compile(r'\b(' + '|'.join(sorted(modules)) + r')\b')
        for path in sources:
            sources[path] = [pattern.sub(r'\1_mutant', line) for line in sources[path]]
        files = [path for path in files if path not in packages]

    # WRITE
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for path in files:
        (output / path.name).write_text(''.join(sources[path]))
    (output / 'files.f').write_text(''.join(f'{path.name}\n' for path in files))

    changed = 'unchanged' if arguments.variant == 'original' else f"{entry['file']}:{entry['line']} '{entry['text']}' -> '{entry[arguments.variant]}'"
    print(f'{arguments.entry} {arguments.variant}: {len(files)} files in {output}, {changed}')


if __name__ == '__main__':
    main()
