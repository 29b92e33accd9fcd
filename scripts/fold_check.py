#!/usr/bin/env python3
# Unit equivalence with version 1.6

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL = os.path.join(ROOT, 'rtl')

BASE_COMMIT = 'af8f5e3'
BUDGET = 900
PARALLEL = 2

# Units, children first
# Each proof reads the unit's own file and those of the units below it. saft_pkg holds
# no module and is read by every proof. A unit with a parameter that the design sets to
# more than one value gets a proof for each value.
UNITS = [
    ('clock_gate', ['clock_gate.sv'], ['clk'], [], []),
    ('reset_sync', ['reset_sync.sv'], ['clk'], ['rst_in_n'], ['SYNC_ASSERT=0', 'SYNC_ASSERT=1']),
    ('mbist_checker', ['mbist_checker.sv'], ['clk'], ['rst_n'], []),
    ('sram_512x32', ['clock_gate.sv', 'mbist_checker.sv', 'sram_512x32.sv'], ['clk'], ['rst_n'], []),
    ('axis_ingest', ['clock_gate.sv', 'axis_ingest.sv'], ['clk'], ['rst_n'], []),
    ('tracker_divider', ['clock_gate.sv', 'tracker_divider.sv'], ['clk'], ['rst_n'], []),
    ('lateral_tracker', ['clock_gate.sv', 'tracker_divider.sv', 'lateral_tracker.sv'], ['clk'], ['rst_n'], []),
    ('capture_buffer', ['clock_gate.sv', 'mbist_checker.sv', 'sram_512x32.sv', 'capture_buffer.sv'],
     ['clk'], ['rst_n'], []),
    ('linearizer_sqrt', ['linearizer_sqrt.sv'], ['clk'], [], []),
    ('depth_linearizer', ['clock_gate.sv', 'linearizer_sqrt.sv', 'depth_linearizer.sv'], ['clk'], ['rst_n'], []),
    ('window_writer', ['clock_gate.sv', 'mbist_checker.sv', 'sram_512x32.sv', 'window_writer.sv'],
     ['clk'], ['rst_n'], []),
    ('das_read_unit', ['clock_gate.sv', 'das_read_unit.sv'], ['clk'], ['rst_n'], ['WRITE_PORT=0', 'WRITE_PORT=1']),
    ('das_adder_tree', ['clock_gate.sv', 'das_adder_tree.sv'], ['clk'], [], []),
    ('das_engine', ['clock_gate.sv', 'das_read_unit.sv', 'das_adder_tree.sv', 'das_engine.sv'],
     ['clk'], ['rst_n'], []),
    ('image_output', ['clock_gate.sv', 'image_output.sv'], ['clk'], ['rst_n'], []),
    ('mbist_controller', ['mbist_controller.sv'], ['clk'], ['rst_n'], []),
    ('axil_slave', ['axil_slave.sv'], ['axil_clk'], ['axil_rst_n', 'core_rst_n'], []),
    ('csr', ['clock_gate.sv', 'csr.sv'], ['clk'], ['rst_n'], []),
    ('saft', ['clock_gate.sv', 'reset_sync.sv', 'mbist_checker.sv', 'sram_512x32.sv', 'axis_ingest.sv',
              'tracker_divider.sv', 'lateral_tracker.sv', 'capture_buffer.sv', 'linearizer_sqrt.sv',
              'depth_linearizer.sv', 'window_writer.sv', 'das_read_unit.sv', 'das_adder_tree.sv',
              'das_engine.sv', 'image_output.sv', 'mbist_controller.sv', 'axil_slave.sv', 'csr.sv', 'saft.sv'],
     ['clk', 'axil_clk'], ['rst_n', 'axil_rst_n'], []),
]
MACRO_UNITS = ('sram_512x32', 'capture_buffer', 'window_writer', 'saft')

# Units that differ from 1.6, and why
DIFFERENT = {
    'axis_ingest': 'it keeps TEMPLATE and GATE for a first beat that waits in the skid buffer and hands '
                   'them on with the beat',
    'lateral_tracker': 'it latches the template and gate that come with the first beat, on inputs renamed '
                       'beat_template, beat_gate_start and beat_gate_length',
    'axil_slave': 'it takes a transfer only with the valid pins high at the ready edge, clears the readies '
                  'with the response hold, and answers from the second edge of a wait on the register '
                  'file\'s samples (ack_done, ack_steady) in place of ack_toggle',
    'csr': 'it samples the toggles\' agreement and the read word at two clk edges for the slave, and ID '
           'reads 0x5AF70104',
    'saft': 'it wires the units above, so the slave answers one axil_clk cycle later and the tracker '
            'takes its configuration at the first beat\'s handshake',
}


def say(message):
    print('fold: ' + message, flush=True)


def run(command, log, cwd=None, timeout=None):
    with open(log, 'w') as stream:
        try:
            return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


# Take the 1.6 copy from its commit
def prepare_base(build):
    folder = os.path.join(build, 'base')
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = subprocess.run(['git', 'archive', BASE_COMMIT, 'rtl'], cwd=ROOT, stdout=subprocess.PIPE)
    if archive.returncode != 0:
        raise SystemExit('fold: commit %s cannot be read' % BASE_COMMIT)
    subprocess.run(['tar', 'x', '-C', folder], input=archive.stdout, check=True)
    say('1.6 copy: rtl/ of %s' % BASE_COMMIT)
    return os.path.join(folder, 'rtl')


# Copy rtl/ and apply a planted change
def prepare_planted(build, patch):
    folder = os.path.join(build, 'planted')
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(RTL, os.path.join(folder, 'rtl'))
    with open(patch) as stream:
        status = subprocess.run(['patch', '-p1', '-s', '--fuzz=0', '--no-backup-if-mismatch'], cwd=folder,
                                stdin=stream).returncode
    if status != 0:
        raise SystemExit('fold: %s does not apply to rtl/' % patch)
    say('candidate: rtl/ with %s' % os.path.relpath(patch, ROOT))
    return os.path.join(folder, 'rtl')


def modules(folder):
    names = set()
    for name in os.listdir(folder):
        if name.endswith('.sv'):
            with open(os.path.join(folder, name)) as stream:
                names.update(re.findall(r'^module\s+(\w+)', stream.read(), re.M))
    return names


def ports(folder, unit):
    with open(os.path.join(folder, unit + '.sv')) as stream:
        text = stream.read()
    header = re.search(r'^module\s+%s\b.*?\);' % unit, text, re.M | re.S).group(0)
    return re.findall(r'\b(?:input|output)\s+logic\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)', header)


class Proof:
    def __init__(self, unit, name, expected, files, clocks, resets, extra=()):
        self.unit = unit
        self.name = name
        self.expected = expected
        self.files = files
        self.clocks = clocks
        self.resets = resets
        self.extra = list(extra)
        self.outcome = None
        self.seconds = 0.0
        self.lines = []


def proofs_of(unit, files, clocks, resets, parameters, sram_lib):
    files = ['saft_pkg.sv'] + files
    if unit in MACRO_UNITS:
        extra = ['--lib', sram_lib]
    else:
        extra = []
    if unit not in DIFFERENT:
        if not parameters:
            return [Proof(unit, 'ports', 'equal', files, clocks, resets, extra)]
        return [Proof(unit, 'ports, ' + value, 'equal', files, clocks, resets, extra + ['--param', value])
                for value in parameters]

    # Run the proof of a unit that differs
    # A unit whose ports changed is refused, and the top, whose ports stayed, must differ.
    if unit == 'saft':
        return [Proof(unit, 'ports', 'different', files, clocks, resets, extra)]
    return [Proof(unit, 'ports', 'refused', files, clocks, resets, extra)]


# Run one proof through the make include's wrapper
def prove(proof, command, base, candidate, build):
    folder = os.path.join(build, proof.unit, re.sub(r'\W+', '_', proof.name).strip('_'))
    os.makedirs(folder, exist_ok=True)
    arguments = list(command)
    for clock in proof.clocks:
        arguments += ['--clock', clock]
    for reset in proof.resets:
        arguments += ['--reset', reset]
    arguments += proof.extra + ['--budget', str(BUDGET), '--label', 'proof']
    arguments += [os.path.join(folder, 'work'), proof.unit, base, candidate] + proof.files
    log = os.path.join(folder, 'run.txt')
    start = time.time()
    status = run(arguments, log, cwd=ROOT, timeout=BUDGET + 300)
    proof.seconds = time.time() - start
    with open(log) as stream:
        proof.lines = [line.rstrip()[len('proof: '):] for line in stream if line.startswith('proof: ')]

    # Take the outcome from the exit status only where the wrapper's closing line agrees
    outcome = {0: 'equal', 1: 'different', 2: 'undecided', 3: 'refused'}.get(status)
    if status is None:
        proof.outcome = 'timed out'
    elif outcome and proof.lines and proof.lines[-1] == 'result ' + outcome:
        proof.outcome = outcome
    else:
        proof.outcome = 'crashed'
    return proof


def main():
    parser = argparse.ArgumentParser(description='Prove each unit of rtl/ equal to its version 1.6 copy')
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'fold'))
    parser.add_argument('--sram-lib', required=True, help='Liberty view of the SRAM macro')
    parser.add_argument('--only', action='append', help='prove only this unit')
    parser.add_argument('--plant', help='apply this patch to a copy of rtl/ first, which must then fail')
    arguments = parser.parse_args()
    command = os.environ.get('UNIT_EQUIVALENCE', '').split()
    if not command:
        raise SystemExit('fold: UNIT_EQUIVALENCE is not set, run through make')
    if not os.path.exists(arguments.sram_lib):
        raise SystemExit('fold: %s is missing' % arguments.sram_lib)
    build = os.path.realpath(arguments.build)
    os.makedirs(build, exist_ok=True)
    start = time.time()

    base = prepare_base(build)
    candidate = prepare_planted(build, os.path.abspath(arguments.plant)) if arguments.plant else RTL

    # Check that every module has its proof
    listed = [entry[0] for entry in UNITS]
    for folder, label in ((candidate, '1.7'), (base, '1.6')):
        unlisted = sorted(modules(folder) - set(listed))
        if unlisted:
            raise SystemExit('fold: %s modules without a proof: %s' % (label, ' '.join(unlisted)))
    units = [entry for entry in UNITS if not arguments.only or entry[0] in arguments.only]
    if arguments.only and len(units) != len(arguments.only):
        raise SystemExit('fold: no unit named %s' % ' '.join(sorted(set(arguments.only) - set(listed))))

    # Show the port differences of the listed units
    for unit in [entry[0] for entry in units if entry[0] in DIFFERENT]:
        old = ports(base, unit)
        new = ports(candidate, unit)
        say('%s ports: %d in 1.6, %d in 1.7, only in 1.6: %s, only in 1.7: %s' % (
            unit, len(old), len(new), ' '.join(sorted(set(old) - set(new))) or 'none',
            ' '.join(sorted(set(new) - set(old))) or 'none'))

    # Run the proofs two at a time, the largest first
    proofs = [proof for entry in units for proof in proofs_of(*entry, arguments.sram_lib)]
    order = sorted(proofs, key=lambda proof: -len(proof.files))
    lock = threading.Lock()

    def task(proof):
        with lock:
            say('%s (%s): started' % (proof.unit, proof.name))
        prove(proof, command, base, candidate, build)
        with lock:
            for line in proof.lines:
                say('  %s: %s' % (proof.unit, line))
            say('%s (%s): %s after %.1f s, %s expected' % (proof.unit, proof.name, proof.outcome.upper(),
                                                          proof.seconds, proof.expected))
        return proof

    with concurrent.futures.ThreadPoolExecutor(max_workers=PARALLEL) as pool:
        list(pool.map(task, order))

    # Judge each unit
    failed = []
    for unit in [entry[0] for entry in units]:
        own = [proof for proof in proofs if proof.unit == unit]
        seconds = sum(proof.seconds for proof in own)
        missed = [proof for proof in own if proof.outcome != proof.expected]
        if unit in DIFFERENT:
            old = ports(base, unit)
            new = ports(candidate, unit)
            if own[0].expected == 'refused' and set(old) == set(new):
                missed.append(own[0])
        if missed:
            failed.append(unit)
            say('VERDICT %s: FAIL, %s, in %.1f s' % (unit, ', '.join('%s %s where %s was expected' % (
                proof.name, proof.outcome, proof.expected) for proof in missed), seconds))
        elif unit in DIFFERENT:
            say('VERDICT %s: DIFFERENT as listed, %s, in %.1f s' % (unit, DIFFERENT[unit], seconds))
        else:
            say('VERDICT %s: EQUAL in %.1f s' % (unit, seconds))

    say('%s: %d units, %d failed, after %.0f s' % ('FAIL' if failed else 'PASS', len(units), len(failed),
                                                   time.time() - start))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
