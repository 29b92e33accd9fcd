#!/usr/bin/env python3
# Mutant proofs

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')
TRACKER_FILES = ['saft_pkg.sv', 'clock_gate.sv', 'tracker_divider.sv', 'lateral_tracker.sv']
REGISTER_TYPES = ('$dff', '$dffe', '$adff', '$adffe', '$aldff', '$aldffe', '$sdff', '$sdffe',
                  '$sdffce', '$dffsr', '$dffsre', '$dlatch', '$adlatch', '$ff')
UNRESET_TYPES = ('$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$dlatch')
CONTROL_INPUTS = ['rst_n', 'bist_flush', 'beat_valid', 'beat_ready', 'beat_store', 'beat_first',
                  'beat_last', 'beat_index']
TRACKER_FIRST = 'original.u_tracker.beat_first'
OUTPUTS = ['t0_update', 't0_value', 'err_peak', 'err_gate']
BMC_DEPTH = 80
DESIGN = os.path.join(ROOT, 'design.json')
JOB_TIMEOUT = 1800

# Formal jobs in tests/cases, with the tasks that must pass and those that must fail
JOBS = [
    ('linearizer_pairing', ['prove', 'cover'], []),
    ('window_busy', ['prove', 'cover'], ['planted']),
    ('write_data_hold', ['prove', 'cover'], ['planted']),
    ('drained_reset', ['prove', 'cover'], ['planted']),
]


def say(message):
    print('mutant_proof: ' + message, flush=True)


def run(command, log, cwd=None, env=None, timeout=None):
    with open(log, 'w') as stream:
        try:
            return subprocess.run(command, cwd=cwd, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def yosys(script, log):
    env = dict(os.environ, TMPDIR='/tmp')
    status = run(['yosys', '-q', '-l', log, '-s', script], log + '.out', env=env)
    if status != 0:
        with open(log) as stream:
            sys.stdout.write(''.join(stream.readlines()[-20:]))
        raise SystemExit('mutant_proof: yosys failed, see %s' % log)


# List the RTL of the signed-off version
def design_files():
    with open(DESIGN) as stream:
        files = [os.path.join(ROOT, name) for name in json.load(stream)['files']]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        raise SystemExit('mutant_proof: %s missing' % os.path.relpath(missing[0], ROOT))
    return files


# Copy and patch the RTL
def prepare(patch, work):
    with open(patch) as stream:
        lines = stream.read().splitlines()
    removed = [line for line in lines[2:] if line.startswith('-')]
    added = [line for line in lines[2:] if line.startswith('+')]
    if len(removed) != 1 or len(added) != 1:
        raise SystemExit('mutant_proof: %s must change exactly one line' % patch)
    target = re.match(r'\+\s*(\w+)\s*<=', added[0])
    if not target:
        raise SystemExit('mutant_proof: %s must change the assignment of one register' % patch)

    original = os.path.join(work, 'original')
    mutant = os.path.join(work, 'mutant')
    for folder in (original, mutant):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, 'rtl'))
        for name in design_files():
            shutil.copy(name, os.path.join(folder, 'rtl'))
    with open(patch) as stream:
        status = subprocess.run(['patch', '-p1', '-s', '--fuzz=0', '--no-backup-if-mismatch', '-d', mutant],
                                stdin=stream).returncode
    if status != 0:
        raise SystemExit('mutant_proof: %s does not apply to the RTL of design.json' % patch)
    say('mutant %s: %s' % (os.path.basename(patch), added[0][1:].strip()))
    return os.path.join(original, 'rtl'), os.path.join(mutant, 'rtl'), target.group(1)


# Prove at the ports of the tracker alone
def prove_ports(original, mutant, work):
    command = os.environ.get('MUTANT_EQUIVALENCE')
    if not command:
        raise SystemExit('mutant_proof: MUTANT_EQUIVALENCE is not set, run through make')
    folder = os.path.join(work, 'ports')
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, 'run.txt')
    say('ports of lateral_tracker, every input free, from reset')
    start = time.time()
    status = run(command.split() + [folder, 'lateral_tracker', original, mutant] + TRACKER_FILES, log, cwd=ROOT)
    seconds = time.time() - start
    with open(log) as stream:
        for line in stream:
            if line.startswith('mutant_equivalence: '):
                say('  ' + line.split(': ', 1)[1].rstrip())
    verdict = {0: 'EQUIVALENT', 1: 'NOT EQUIVALENT'}.get(status, 'UNDECIDED')
    say('ports of lateral_tracker: %s after %.0f s' % (verdict, seconds))
    return verdict


# Prove that saft enters the tracker with a first beat after a flush
def prove_entry(work):
    folder = os.path.join(work, 'entry')
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    sram_lib = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'),
                            'sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib')
    rtl = design_files()

    # Leave the macros, the capture buffer's ready, the register file's enable and start
    # and the checkers' fail bits free, so that the fact holds for any behaviour of them
    script = ''.join([
        'read_liberty -lib %s\n' % sram_lib,
        'read_verilog %s\n' % os.path.join(CASES, 'sdlclkp_model.v'),
        'read_slang --top saft %s %s\n' % (' '.join(rtl), os.path.join(CASES, 'tracker_entry_check.sv')),
        'hierarchy -top saft\n',
        'cutpoint -blackbox\n',
        'cutpoint saft/w:beat_ready saft/w:cfg_enable saft/w:mbist_start saft/w:bist_fail\n',
        'prep -top saft\ntechmap\nsetundef -zero\nopt_clean\n'])

    job = os.path.join(folder, 'entry.sby')
    with open(job, 'w') as stream:
        stream.write('[options]\nmode prove\nmulticlock on\n\n[engines]\nabc pdr\n\n[script]\n' + script)
    say('saft: first stored beat after a reset or a flush is the first of a scan (open solver, pdr)')
    start = time.time()
    status = run(['sby', '-f', job], os.path.join(folder, 'sby.txt'), cwd=folder, timeout=1500)
    verdict = {0: 'PROVED'}.get(status, 'FAILED' if status == 2 else 'UNDECIDED')
    say('saft: entry fact %s after %.0f s' % (verdict, time.time() - start))
    if verdict != 'PROVED':
        return verdict

    # Reach a stored beat on either side of the fact, so that the proof does not pass empty
    job = os.path.join(folder, 'reach.sby')
    with open(job, 'w') as stream:
        stream.write('[options]\nmode cover\ndepth 40\nmulticlock on\n\n[engines]\nsmtbmc yices\n\n[script]\n' + script)
    start = time.time()
    status = run(['sby', '-f', job], os.path.join(folder, 'reach.txt'), cwd=folder, timeout=900)
    with open(os.path.join(folder, 'reach.txt')) as stream:
        reached = len(re.findall(r'summary: +reached cover statement', stream.read()))
    say('saft: %d of 2 kinds of stored beat reached within 40 steps after %.0f s' % (reached, time.time() - start))
    return 'PROVED' if status == 0 and reached == 2 else 'UNDECIDED'


# Build the miter of both trackers in context
def build_miter(original, mutant, register, folder, entry_fact):
    context = os.path.join(CASES, 'tracker_context.sv')
    script = os.path.join(folder, 'miter.ys')
    sources = ['clock_gate.sv', 'tracker_divider.sv', 'lateral_tracker.sv']
    with open(script, 'w') as stream:
        stream.write('read_verilog %s\n' % os.path.join(CASES, 'sdlclkp_model.v'))
        for side, rtl in (('original', original), ('mutant', mutant)):
            files = ' '.join(os.path.join(rtl, name) for name in sources)
            stream.write('read_slang --top tracker_context -G ENTRY_FACT=%d %s %s\n' % (entry_fact, files, context))
            stream.write('rename tracker_context %s_context\n' % side)
        stream.write('read_verilog -formal -sv %s\n' % os.path.join(CASES, 'tracker_miter.sv'))
        stream.write('hierarchy -top tracker_miter\nproc\nflatten\nsetundef -zero\nopt_dff\nopt_clean\n')
        stream.write('write_json %s\n' % os.path.join(folder, 'miter.json'))
    yosys(script, os.path.join(folder, 'miter.log'))

    with open(os.path.join(folder, 'miter.json')) as stream:
        design = json.load(stream)
    module = design['modules']['tracker_miter']
    owners = {}
    bit_of = {}
    for name, net in module['netnames'].items():
        for index, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                owners.setdefault(bit, []).append((name, index))
            bit_of[(name, index)] = bit

    def names(bit, prefix):
        return [(name, index) for name, index in owners.get(bit, []) if name.startswith(prefix)]

    def outputs(cell):
        return [bit for port, bits in cell['connections'].items()
                if cell['port_directions'].get(port) == 'output' for bit in bits if isinstance(bit, int)]

    # Find the registers that the change can reach
    readers = {}
    for cell_name, cell in module['cells'].items():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) == 'input':
                for bit in bits:
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append(cell_name)
    seed = [cell_name for cell_name, cell in module['cells'].items() if cell['type'] in REGISTER_TYPES
            and any(name == 'mutant.u_tracker.' + register
                    for bit in cell['connections']['Q'] for name, _ in names(bit, 'mutant.'))]
    if not seed:
        raise SystemExit('mutant_proof: no register u_tracker.%s in the mutant' % register)
    cone = set(seed)
    pending = list(seed)
    while pending:
        for bit in outputs(module['cells'][pending.pop()]):
            for reader in readers.get(bit, []):
                if reader not in cone:
                    cone.add(reader)
                    pending.append(reader)
    reached = sorted({name for cell_name in cone if module['cells'][cell_name]['type'] in REGISTER_TYPES
                      for bit in module['cells'][cell_name]['connections']['Q']
                      for name, _ in names(bit, 'mutant.u_tracker.')})
    say('  registers that u_tracker.%s reaches: %s' % (register, ' '.join(n.split('.', 2)[2] for n in reached)))

    # Share every other register with the original
    # Outside that cone the two copies hold the same logic on the same inputs, so each
    # such register of the mutant equals its original from reset on.
    replace = {}
    shared = 0
    for cell_name, cell in list(module['cells'].items()):
        if cell['type'] not in REGISTER_TYPES or cell_name in cone:
            continue
        q = cell['connections']['Q']
        if not all(names(bit, 'mutant.') for bit in q):
            continue
        for bit in q:
            name, index = names(bit, 'mutant.')[0]
            partner = bit_of.get(('original.' + name[len('mutant.'):], index))
            if partner is None:
                raise SystemExit('mutant_proof: %s has no original' % name)
            replace[bit] = partner
        del module['cells'][cell_name]
        shared += 1
    for cell in module['cells'].values():
        for port, bits in cell['connections'].items():
            cell['connections'][port] = [replace.get(bit, bit) for bit in bits]
    for net in module['netnames'].values():
        net['bits'] = [replace.get(bit, bit) for bit in net['bits']]

    # Start the unreset registers of the cone equal in both copies
    original_bits = []
    mutant_bits = []
    for cell_name in cone:
        cell = module['cells'].get(cell_name)
        if cell is None or cell['type'] not in UNRESET_TYPES:
            continue
        for bit in cell['connections']['Q']:
            name, index = names(bit, 'mutant.')[0]
            original_bits.append(bit_of[('original.' + name[len('mutant.'):], index)])
            mutant_bits.append(bit)
    say('  %d registers shared, %d unreset bits of the cone start equal' % (shared, len(mutant_bits)))

    next_bit = max(owners) + 1
    initial, later, equal, hold = range(next_bit, next_bit + 4)

    def width(value):
        return format(value, '032b')

    def cell(kind, parameters, inputs, output=None):
        directions = {port: 'input' for port in inputs}
        connections = dict(inputs)
        if output is not None:
            directions['Y'] = 'output'
            connections['Y'] = [output]
        return {'type': kind, 'parameters': parameters, 'port_directions': directions, 'connections': connections}

    unsigned = {'A_SIGNED': width(0), 'B_SIGNED': width(0)}
    cells = module['cells']
    cells['pair_initstate'] = cell('$initstate', {}, {}, initial)
    cells['pair_equal'] = cell('$eq', dict(unsigned, A_WIDTH=width(len(mutant_bits)), B_WIDTH=width(len(mutant_bits)),
                                           Y_WIDTH=width(1)), {'A': original_bits, 'B': mutant_bits}, equal)
    cells['pair_later'] = cell('$logic_not', {'A_SIGNED': width(0), 'A_WIDTH': width(1), 'Y_WIDTH': width(1)},
                               {'A': [initial]}, later)
    cells['pair_hold'] = cell('$logic_or', dict(unsigned, A_WIDTH=width(1), B_WIDTH=width(1), Y_WIDTH=width(1)),
                              {'A': [later], 'B': [equal]}, hold)
    cells['pair_assume'] = cell('$assume', {}, {'A': [hold], 'EN': ['1']})
    shared_json = os.path.join(folder, 'shared.json')
    with open(shared_json, 'w') as stream:
        json.dump(design, stream)
    return shared_json


# Read a counterexample
def read_trace(path):
    codes = {}
    values = {}
    steps = []
    time_now = 0
    scope = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                scope.append(words[2])
            elif words[0] == '$upscope':
                scope.pop()
            elif words[0] == '$var' and scope:
                codes.setdefault(words[3], []).append('.'.join(scope[1:] + [words[4]]))
            elif words[0].startswith('#'):
                if time_now or values:
                    steps.append(dict(values))
                time_now = int(words[0][1:])
            elif words[0].startswith('b') and len(words) == 2:
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
            elif words[0][0] in '01xz' and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
    steps.append(dict(values))
    return steps


def show_trace(path):
    steps = read_trace(path)
    edges = [index for index in range(1, len(steps))
             if steps[index].get('clk') == '1' and steps[index - 1].get('clk') == '0']
    say('  counterexample of %d solver steps, %d rising clock edges, rst_n low before the first' % (len(steps), len(edges)))
    say('  edge ' + ' '.join(CONTROL_INPUTS) + ' tracker_first  outputs that differ after the edge')
    for number, index in enumerate(edges):
        before = steps[index - 1]
        after = steps[index]
        fields = []
        for name in CONTROL_INPUTS:
            value = before.get(name, '?')
            if name == 'beat_index' and value and set(value) <= set('01'):
                value = str(int(value, 2))
            fields.append(value.rjust(len(name)))
        fields.append(before.get(TRACKER_FIRST, '?').rjust(len('tracker_first')))
        differing = [name for name in OUTPUTS
                     if after.get('original_' + name.split('_')[-1]) != after.get('mutant_' + name.split('_')[-1])]
        say('  %4d %s  %s' % (number + 1, ' '.join(fields), ' '.join(differing)))


# Prove the tracker's outputs equal under the entry fact
def prove_context(original, mutant, register, work, entry_fact=True):
    label = 'tracker under the entry fact' if entry_fact else 'tracker without the entry fact'
    folder = os.path.join(work, 'context' if entry_fact else 'free')
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    say('%s, from reset (open solver, pdr)' % label)
    shared_json = build_miter(original, mutant, register, folder, int(entry_fact))
    script = 'read_json %s\nprep -top tracker_miter\ntechmap\nsetundef -zero\nopt_clean\n' % shared_json
    job = os.path.join(folder, 'context.sby')
    with open(job, 'w') as stream:
        stream.write('[options]\nmode prove\nmulticlock on\n\n[engines]\nabc pdr\n\n[script]\n' + script)
    start = time.time()
    status = run(['sby', '-f', job], os.path.join(folder, 'sby.txt'), cwd=folder, timeout=1500)
    say('%s: %s after %.0f s' % (label, {0: 'EQUIVALENT', 2: 'a difference'}.get(status, 'no answer'),
                                 time.time() - start))
    if status == 0:
        return 'EQUIVALENT'

    # Confirm a difference by a bounded search
    # The pdr witness is not always replayed in multiclock runs, so every difference is
    # taken from a bounded search whose trace the solver has replayed.
    say('%s: bounded search to %d steps for a trace (open solver, bmc)' % (label, BMC_DEPTH))
    job = os.path.join(folder, 'trace.sby')
    with open(job, 'w') as stream:
        stream.write('[options]\nmode bmc\ndepth %d\nmulticlock on\n\n[engines]\nsmtbmc yices\n\n[script]\n'
                     % BMC_DEPTH + script)
    start = time.time()
    status = run(['sby', '-f', job], os.path.join(folder, 'trace.txt'), cwd=folder, timeout=1500)
    trace = os.path.join(folder, 'trace', 'engine_0', 'trace.vcd')
    if status == 2 and os.path.exists(trace):
        say('%s: NOT EQUIVALENT after %.0f s' % (label, time.time() - start))
        show_trace(trace)
        say('  waves in %s' % trace)
        return 'NOT EQUIVALENT'
    say('%s: UNDECIDED, no trace within %d steps' % (label, BMC_DEPTH))
    return 'UNDECIDED'


# Judge one mutant
def judge(patch, work, entry):
    os.makedirs(work, exist_ok=True)
    original, mutant, register = prepare(patch, work)
    ports = prove_ports(original, mutant, work)
    if ports == 'EQUIVALENT':
        return 'PROVED EQUIVALENT at the ports of lateral_tracker', ports
    context = prove_context(original, mutant, register, work)
    if context == 'NOT EQUIVALENT':
        return 'NOT EQUIVALENT at the outputs of u_tracker under the entry fact', ports
    if context == 'EQUIVALENT' and entry() == 'PROVED':
        return 'PROVED EQUIVALENT at the ports of saft, from the entry fact and the tracker under it', ports
    return 'UNDECIDED', ports


# Run one task of a formal job from the repository root
def run_job(name, task, expected, build):
    folder = os.path.join(build, 'jobs')
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, '%s_%s.txt' % (name, task))
    say('%s %s: running, %s expected' % (name, task, expected))
    start = time.time()
    status = run(['sby', '-f', os.path.join(CASES, name + '.sby'), '--prefix', os.path.join(folder, name), task],
                 log, cwd=ROOT, timeout=JOB_TIMEOUT)
    seconds = time.time() - start
    result = {0: 'PASS', 2: 'FAIL'}.get(status, 'ERROR' if status is not None else 'TIMEOUT')
    with open(log) as stream:
        for line in stream:
            if 'summary:' in line and ('reached' in line or 'failed' in line or 'unreached' in line):
                say('  ' + line.split('summary:', 1)[1].strip())
    say('%s %s: %s after %.0f s%s' % (name, task, result, seconds,
                                        '' if result == expected else ', see ' + os.path.relpath(log, ROOT)))
    return result == expected


def main():
    parser = argparse.ArgumentParser(description='Prove the surviving mutants unobservable, or show a difference')
    parser.add_argument('--patch', default=os.path.join(CASES, 'tracker_flush_mutant.patch'))
    parser.add_argument('--planted', default=os.path.join(CASES, 'tracker_left_mutant.patch'))
    parser.add_argument('--self-test', action='store_true',
                        help='also show a difference for the mutant without the entry fact and for the planted mutant')
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'mutant_proof'))
    parser.add_argument('--job', action='append', choices=[name for name, _, _ in JOBS],
                        help='run only this formal job, and skip the tracker proof')
    arguments = parser.parse_args()
    build = os.path.realpath(arguments.build)

    entry_result = []

    def entry():
        if not entry_result:
            entry_result.append(prove_entry(build))
        return entry_result[0]

    start = time.time()
    failed = False
    for name, passing, failing in JOBS:
        if arguments.job and name not in arguments.job:
            continue
        for task in passing:
            failed |= not run_job(name, task, 'PASS', build)
        for task in failing if arguments.self_test else []:
            failed |= not run_job(name, task, 'FAIL', build)
    if arguments.job:
        say('%s after %.0f s' % ('FAIL' if failed else 'PASS', time.time() - start))
        return 1 if failed else 0

    verdict, _ = judge(arguments.patch, os.path.join(build, 'mutant'), entry)
    say('RESULT %s: %s' % (os.path.basename(arguments.patch), verdict))
    failed |= not verdict.startswith('PROVED EQUIVALENT')

    if arguments.self_test:
        original, mutant, register = prepare(arguments.patch, os.path.join(build, 'mutant'))
        free = prove_context(original, mutant, register, os.path.join(build, 'mutant'), entry_fact=False)
        if free != 'NOT EQUIVALENT':
            say('self-test FAIL: without the entry fact the mutant was not shown to differ')
            failed = True
        planted, ports = judge(arguments.planted, os.path.join(build, 'planted'), entry)
        say('RESULT %s: %s' % (os.path.basename(arguments.planted), planted))
        if ports == 'NOT EQUIVALENT' and planted.startswith('NOT EQUIVALENT'):
            say('self-test PASS: the planted mutant is shown to differ')
        else:
            say('self-test FAIL: the planted mutant was not shown to differ')
            failed = True

    say('%s after %.0f s' % ('FAIL' if failed else 'PASS', time.time() - start))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
