#!/usr/bin/env python3
"""Prints what the build takes from a level's sign-off configuration and its design file.

    level_info.py signoff/LEVEL.toml design|build|files|macros

design: the design file; build: the folder of the final DEF in [files]; files: the
design file's RTL in its order; macros: the design file's macros that are kit memories.
The configuration's own keys are read; included files are not needed for these.
"""
import json
import os
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    config_path, item = sys.argv[1], sys.argv[2]
    with open(config_path, 'rb') as handle:
        config = tomllib.load(handle)
    design_path = config.get('design')
    if not design_path:
        sys.exit(f'{config_path}: no design file')
    if item == 'design':
        print(design_path)
        return
    if item == 'build':
        layout = config.get('files', {}).get('def')
        if not layout:
            sys.exit(f'{config_path}: no [files] def')
        print(os.path.dirname(layout))
        return
    with open(design_path) as handle:
        design = json.load(handle)
    if item == 'files':
        print(' '.join(design['files']))
    elif item == 'macros':
        print(' '.join(name for name in design.get('macros', []) if name.startswith('RM_IHPSG13_')))
    else:
        sys.exit(f'unknown item {item}')


if __name__ == '__main__':
    main()
