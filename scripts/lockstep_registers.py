#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r'^\s*module\s+(\w+)', re.M)
ASSIGNMENT = re.compile(r'^\s*(?:else\s+)?(?:if\s*\(.*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)*(?:\.\w+\s*)?<=', re.M)
INSTANCE = re.compile(r'^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(', re.M)


def read_modules(paths, prefix, top, top_name):
    modules = {}
    for path in paths:
        text = re.sub(r'//.*', '', open(path).read())
        match = MODULE.search(text)
        if not match:
            sys.exit(f'error: no module in {path}')
        name = match.group(1)
        if name == top_name:
            name = top
        elif prefix and name.startswith(prefix):
            name = name[len(prefix):]
        modules[name] = (text, set(ASSIGNMENT.findall(text)))
    known = set(modules)
    tree = {}
    for name, (text, registers) in modules.items():
        instances = {}
        for kind, instance in INSTANCE.findall(text):
            kind = kind[len(prefix):] if prefix and kind.startswith(prefix) else kind
            instances[instance] = kind if kind in known else None
        tree[name] = (registers, instances)
    return tree


def wrapper_scope(path, new_instance, reference_instance):
    scopes = set()
    stack = []
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if words and words[0] == '$scope':
                stack.append(words[2])
                scopes.add('.'.join(stack))
            elif words and words[0] == '$upscope':
                stack.pop()
            elif words and words[0] == '$enddefinitions':
                break
    found = [scope[:-len(new_instance) - 1] for scope in scopes
             if scope.endswith('.' + new_instance) and scope[:-len(new_instance)] + reference_instance in scopes]
    if len(found) != 1:
        sys.exit(f'error: {len(found)} scopes in {path} hold both {new_instance} and {reference_instance}')
    return found[0]


def registers_in_dump(path, scope, tree, top):
    found = {}
    stack = []
    target = scope.split('.')
    kinds = []
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                name = words[2]
                stack.append(name)
                if stack == target:
                    kinds.append(top)
                elif len(stack) > len(target) and stack[:len(target)] == target:
                    parent = kinds[-1]
                    if parent is None:
                        kinds.append(None)
                    else:
                        instances = tree[parent][1]
                        kinds.append(instances[name] if name in instances else parent)
                elif kinds:
                    kinds.append(None)
            elif words[0] == '$upscope':
                if len(stack) >= len(target) and stack[:len(target)] == target:
                    kinds.pop()
                stack.pop()
            elif words[0] == '$var' and kinds and kinds[-1] is not None and stack[:len(target)] == target:
                name = words[4]
                if name.split('[')[0] in tree[kinds[-1]][0]:
                    found['.'.join(stack[len(target):] + [name])] = int(words[2])
            elif words[0] == '$enddefinitions':
                break
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dump', required=True, help='value dump that holds the wrapper')
    parser.add_argument('--top', required=True)
    parser.add_argument('--new', nargs='+', required=True)
    parser.add_argument('--new-top', required=True)
    parser.add_argument('--new-instance', default='u_new')
    parser.add_argument('--reference', nargs='+', required=True)
    parser.add_argument('--reference-prefix', required=True)
    parser.add_argument('--reference-instance', default='u_reference')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    new_tree = read_modules(args.new, '', args.top, args.new_top)
    reference_tree = read_modules(args.reference, args.reference_prefix, args.top,
                                  args.reference_prefix + args.top)
    scope = wrapper_scope(args.dump, args.new_instance, args.reference_instance)
    new = registers_in_dump(args.dump, f'{scope}.{args.new_instance}', new_tree, args.top)
    reference = registers_in_dump(args.dump, f'{scope}.{args.reference_instance}', reference_tree, args.top)
    if not new or not reference:
        sys.exit(f'error: no registers found under {scope} in {args.dump}')

    common = sorted(name for name in new if name in reference and new[name] == reference[name])
    resized = sorted(name for name in new if name in reference and new[name] != reference[name])
    with open(args.output, 'w') as output:
        for name in common:
            output.write(f'{name}\n')
    bits = sum(new[name] for name in common)
    print(f'{len(common)} common registers ({bits} bits), {len(resized)} resized, '
          f'{len(set(new) - set(reference))} only in the head, {len(set(reference) - set(new))} only in the reference')
    for name in resized:
        print(f'resized {name}: {reference[name]} to {new[name]} bits')
    for name in sorted(set(new) - set(reference)):
        print(f'only in the head {name}')
    for name in sorted(set(reference) - set(new)):
        print(f'only in the reference {name}')


if __name__ == '__main__':
    main()
