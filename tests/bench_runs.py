#!/usr/bin/env python3
"""List the testbench runs of a design file and of its sign-off configuration's extra benches.

One line per run, tab separated: the run's name, the sources with their -D defines and the
models of the design's memories, and the plusargs with +period_ns of the first clock last, as
sign-off runs them.
"""

import json
import os
import re
import sys
import tomllib


def define_flags(defines):
    if not defines:
        return []
    if isinstance(defines, dict):
        return ['-D%s=%s' % (name, value) for name, value in defines.items()]
    return ['-D%s' % entry for entry in defines]


def load_config(path):
    """The configuration with the extra benches of its included files."""
    with open(path, 'rb') as stream:
        config = tomllib.load(stream)
    included = config.get('include', [])
    for name in [included] if isinstance(included, str) else included:
        config.setdefault('extra_bench', []).extend(load_config(name).get('extra_bench', []))
    return config


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: bench_runs.py DESIGN_JSON SIGNOFF_TOML MEMORY_MODEL_FOLDER')
    design_path, config_path, model_folder = sys.argv[1:]
    with open(design_path) as stream:
        design = json.load(stream)
    config = load_config(config_path)
    if config.get('design') != os.path.normpath(design_path):
        sys.exit('%s judges %s, not %s' % (config_path, config.get('design'), design_path))
    models = [os.path.join(model_folder, name + '.v') for name in design['macros']]
    for model in models:
        if not os.path.exists(model):
            sys.exit('no model %s' % model)

    bench = design['bench']
    period = '+period_ns=%s' % design['clocks'][0]['period_ns']
    benches = [(bench['files'], bench.get('defines'), bench['plusargs'])]
    for extra in config.get('extra_bench', []):
        if extra['top'] != bench['top']:
            sys.exit('extra bench %s is not the testbench %s' % (extra['top'], bench['top']))
        benches.append((extra['files'], extra.get('defines', bench.get('defines')),
                        extra['plusargs']))

    names = set()
    for files, defines, plusargs in benches:
        sources = define_flags(defines) + design['files'] + files + models
        for entry in plusargs:
            name = re.sub(r'[^\w=,]', '', entry.replace(' ', ',').replace('+', ''))
            if name in names:
                sys.exit('run %s is listed twice' % name)
            names.add(name)
            print('%s\t%s\t%s %s' % (name, ' '.join(sources), entry, period))


if __name__ == '__main__':
    main()
