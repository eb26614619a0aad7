import argparse
import re
import sys

# Release 1.1 keeps some per-port state in unpacked arrays (logic [W-1:0] x [N]), which the
# reference writes as N wires x[p]. Release 1.2 packs them (logic [N-1:0][W-1:0] x), so bit i of
# word p is x[p*W+i]. A family is renamed only where that rule accounts for every bit.

DECLARATION = re.compile(r'^\s*wire\s+\[(\d+):(\d+)\]\s+\\(\S+)\s*;\s*$')
ANY_DECLARATION = re.compile(r'^\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', re.M)
WORD = re.compile(r'^(.*)\[(\d+)\]$')
REGISTER = re.compile(r'\\\$\w*dff\w*\s+#\((?:.|\n)*?\)\s+\S+\s+\(\n((?:\s+\.\w+\(.*\),?\n)+)\s+\);')
TERM = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?|(\d+)'[bhd][0-9a-fA-FxXzZ_]+")


def candidate_registers(ladder_path):
    kept = set()
    unused = set()
    with open(ladder_path) as ladder:
        for line in ladder:
            fields = line.rstrip('\n').split('\t')
            if line.startswith('#') or fields[0] == 'stage' or len(fields) < 6:
                continue
            name = fields[0].replace('/', '.')
            if fields[1] == 'kept':
                kept.add(name)
            elif fields[1] == 'removed' and fields[5] == 'unused':
                unused.add(name)
    return kept, unused


def declared(text):
    ranges = {}
    for match in ANY_DECLARATION.finditer(text):
        high, low, name = match.groups()
        name = name.lstrip('\\')
        ranges[name] = None if high is None else (int(high), int(low))
    return ranges


def packed_families(text, candidate):
    ranges = declared(text)
    families = {}
    for line in text.splitlines():
        match = DECLARATION.match(line)
        if not match or int(match.group(2)) != 0:
            continue
        word = WORD.match(match.group(3))
        if word:
            families.setdefault(word.group(1), {})[int(word.group(2))] = int(match.group(1)) + 1

    chosen = {}
    for base, words in sorted(families.items()):
        count = len(words)
        widths = set(words.values())
        if base in ranges or sorted(words) != list(range(count)) or len(widths) != 1:
            continue
        width = widths.pop()
        packed = {f'{base}[{bit}]' for bit in range(count * width)}
        by_word = {f'{base}[{word}][{bit}]' for word in range(count) for bit in range(width)}
        present = packed & candidate
        if by_word & candidate or not present:
            continue
        if present != packed:
            sys.exit(f'release_names: {base}: the candidate has {len(present)} of its '
                     f'{len(packed)} packed bits, which the rule does not account for')
        chosen[base] = (count, width)
    return chosen


def rename(text, chosen):
    def part(base, word, width, selection):
        offset = word * width
        if selection is None:
            return f'\\{base} [{offset + width - 1}:{offset}] '
        high, _, low = selection.partition(':')
        high = int(high)
        low = int(low) if low else high
        if not 0 <= low <= high < width:
            sys.exit(f'release_names: {base}[{word}] [{selection}] lies outside its word')
        if high == low:
            return f'\\{base} [{offset + high}] '
        return f'\\{base} [{offset + high}:{offset + low}] '

    for base, (count, width) in chosen.items():
        escaped = re.escape(base)
        declaration = re.compile(r'^\s*wire\s+\[\d+:0\]\s+\\' + escaped + r'\[\d+\]\s*;\n', re.M)
        first = declaration.search(text).start()
        text = text[:first] + f'  wire [{count * width - 1}:0] \\{base} ;\n' + declaration.sub('', text[first:])
        reference = re.compile(r'\\' + escaped + r'\[(\d+)\] (?:\[(\d+(?::\d+)?)\] ?)?')
        text = reference.sub(lambda match: part(base, int(match.group(1)), width, match.group(2)), text)
        if re.search(r'\\' + escaped + r'\[\d+\]', text):
            sys.exit(f'release_names: {base}: a word was left with its old name')
    return text


def reference_registers(text):
    ranges = declared(text)
    names = []
    matches = list(REGISTER.finditer(text))
    if not matches or len(matches) != len(re.findall(r'\\\$\w*dff\w*\s+#\(', text)):
        sys.exit('release_names: the registers of the reference were not all read')
    for match in matches:
        output = re.search(r'\.Q\((.*)\)', match.group(1))
        if not output:
            sys.exit('release_names: a register of the reference has no Q connection')
        expression = output.group(1).strip().strip('{}')
        for term in TERM.finditer(expression):
            name, high, low, constant = term.groups()
            if constant:
                continue
            name = name.lstrip('\\')
            if name not in ranges:
                sys.exit(f'release_names: {name} drives no declared net of the reference')
            if ranges[name] is None:
                names.append(name)
                continue
            if high is None:
                high, low = ranges[name]
            else:
                high, low = int(high), int(low if low is not None else high)
            names += [f'{name}[{bit}]' for bit in range(high, low - 1, -1)]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reference', required=True)
    parser.add_argument('--ladder', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--record', required=True)
    parser.add_argument('--none-is-fine', action='store_true')
    args = parser.parse_args()

    text = open(args.reference).read()
    candidate, unused = candidate_registers(args.ladder)
    if not candidate:
        sys.exit(f'release_names: no kept register in {args.ladder}')
    chosen = packed_families(text, candidate)
    if not chosen and not args.none_is_fine:
        sys.exit('release_names: no array of the reference matches a packed vector of the candidate')
    text = rename(text, chosen)
    with open(args.out, 'w') as out:
        out.write(text)

    reference = reference_registers(text)
    if len(reference) != len(set(reference)):
        sys.exit('release_names: a register bit of the reference has two drivers')
    paired = set(reference) & candidate
    reference_only = sorted(set(reference) - candidate)
    unread = [name for name in reference_only if name in unused]
    candidate_only = sorted(candidate - set(reference))
    renamed = sum(count * width for count, width in chosen.values())

    with open(args.record, 'w') as record:
        record.write('# renamed array\twords\tbits per word\n')
        for base, (count, width) in sorted(chosen.items()):
            record.write(f'{base}\t{count}\t{width}\n')
        record.write('# reference only\n')
        record.writelines(f'{name}\t{"unread" if name in unused else "-"}\n' for name in reference_only)
        record.write('# candidate only\n')
        record.writelines(f'{name}\n' for name in candidate_only)

    print(f'names: {len(chosen)} arrays renamed ({renamed} bits); {len(paired)} register bits '
          f'paired by name, {len(reference_only)} in the reference alone ({len(unread)} of them '
          f'removed by synthesis as unread), {len(candidate_only)} in the candidate alone')


if __name__ == '__main__':
    main()
