#!/usr/bin/env python3
# ============================================================================
# run_models.py : run the Murphi models and their planted faults
# ============================================================================

import argparse
import os
import re
import resource
import shutil
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trace  # noqa: E402

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
CFLAGS = ['-std=c11', '-O2', '-mcx16']
MEMORY_LIMIT = 8 << 30

PASS = None

# name, model, constants, expected error (PASS for a clean run). Where
# several checks can catch a fault, the threads decide which is first.
RUNS = [
    ('pipeline', 'pipeline', {}, PASS),
    ('pipeline_4slot', 'pipeline', {'NSLOT': 4, 'NLEN': 2}, PASS),
    ('pipeline_credit16', 'pipeline', {'NLEN': 2, 'TCRED': 16}, PASS),
    ('pipeline_fault1', 'pipeline', {'FAULT': 1}, 'count underflow'),
    ('pipeline_fault2', 'pipeline', {'FAULT': 2},
     'final match length differs from descriptor'),
    ('pipeline_fault3', 'pipeline', {'FAULT': 3},
     'read of undefined value in lp.rnxt'),
    ('pipeline_fault4', 'pipeline', {'FAULT': 4},
     'output 0 credit counter below zero'),
    ('pipeline_fault5', 'pipeline', {'FAULT': 5},
     'granted slot is not the head'),
    ('pipeline_fault6', 'pipeline', {'FAULT': 6},
     'two SRAM writes in one cycle'),
    ('messages', 'messages', {}, PASS),
    ('messages_buf8', 'messages', {'BUF': 8}, PASS),
    ('messages_early', 'messages', {'RESET_ORDER': 0},
     'invariant "credits conserved" failed'),
    ('messages_fault1', 'messages', {'FAULT': 1},
     'credit counter below zero'),
    ('messages_fault2', 'messages', {'FAULT': 2},
     ('queued slot held in exactly one place', 'every queued packet leaves')),
    ('messages_fault3', 'messages', {'FAULT': 3},
     ('queued slot held in exactly one place',
      'queue holds more than the ingress owns',
      'grant for a slot that is not queued')),
]

# Runs that fail with the rules as specified, until the specification
# settles the point
LISTED_MISSES = {}


def variant(source, constants, target):
    with open(source) as handle:
        text = handle.read()
    for name, value in constants.items():
        text, hits = re.subn(r'^(\s*%s\s*:\s*)[^;]+;' % name,
                             r'\g<1>%d;' % value, text, count=1,
                             flags=re.M)
        if hits != 1:
            raise SystemExit('constant %s not found in %s' % (name, source))
    with open(target, 'w') as handle:
        handle.write(text)


def limit_memory():
    resource.setrlimit(resource.RLIMIT_AS, (MEMORY_LIMIT, MEMORY_LIMIT))


def run_one(name, model, constants, expect, build, threads, seconds):
    source = os.path.join(MODEL_DIR, model + '.m')
    base = os.path.join(build, name)
    variant(source, constants, base + '.m')

    subprocess.run(['rumur', '--threads', str(threads),
                    '--deadlock-detection', 'stuck',
                    '--pack-state', 'off',
                    base + '.m', '--output', base + '.c'],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(['gcc'] + CFLAGS + [base + '.c', '-lpthread',
                                       '-o', base],
                   check=True)

    start = time.monotonic()
    with open(base + '.log', 'w') as log:
        process = subprocess.Popen([base], stdout=log,
                                   stderr=subprocess.STDOUT,
                                   preexec_fn=limit_memory)
        timer = threading.Timer(seconds, process.kill)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
    elapsed = time.monotonic() - start
    timed_out = elapsed >= seconds
    returncode = os.waitstatus_to_exitcode(status)
    peak = usage.ru_maxrss

    with open(base + '.log') as log:
        text = log.read()
    found = re.search(r'(\d+) states, (\d+) rules fired', text)
    states = int(found.group(1)) if found else 0
    clean = 'No error found.' in text and returncode == 0
    error = re.sub(r'\S+\.m:[\d.-]+: ', '', trace.error_of(text))

    if timed_out:
        verdict, note = False, 'time-out after %d s' % seconds
    elif expect is PASS:
        verdict = clean
        note = 'no error' if clean else (error or 'verifier failed, code %d'
                                         % returncode)
    else:
        choices = (expect,) if isinstance(expect, str) else expect
        verdict = any(choice in error for choice in choices)
        note = ('found: ' + error) if verdict else (
            'not found, got: ' + (error or 'no error'))

    if error:
        kind = 'pipeline' if model == 'pipeline' else 'messages'
        lines = trace.table(kind, text)
        if lines:
            lines[-1] += '   <- check fails'
        with open(base + '.trace.txt', 'w') as handle:
            handle.write(error + '\n' + '\n'.join(lines) + '\n')

    return verdict, states, elapsed, peak, note


def write_cases(args):
    command = ' '.join(['python3', 'model/run_models.py'] + sys.argv[1:])
    lines = ['# generated by: ' + command,
             '# Counterexamples of the Murphi models, one table each. '
             'Pipeline cycles',
             '# count from reset, phase 0 on even cycles; message steps are '
             'untimed.',
             '']
    for name, _, constants, _ in RUNS:
        if args.only and name not in args.only:
            continue
        path = os.path.join(args.build, name + '.trace.txt')
        if not os.path.exists(path):
            continue
        lines.append('== %s %s' % (name, ' '.join(
            '%s=%d' % item for item in sorted(constants.items()))))
        with open(path) as handle:
            lines.extend(handle.read().rstrip('\n').split('\n'))
        lines.append('')
    with open(args.cases, 'w') as handle:
        handle.write('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', default='build/model')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--seconds', type=int, default=300)
    parser.add_argument('--only', nargs='*')
    parser.add_argument('--cases',
                        help='write every counterexample table to this file')
    args = parser.parse_args()

    for tool in ('rumur', 'gcc'):
        if shutil.which(tool) is None:
            print('%s not found: the models cannot run' % tool)
            print('0 passed, 1 failed')
            return 1

    os.makedirs(args.build, exist_ok=True)
    summary = []
    passed = failed = 0
    for name, model, constants, expect in RUNS:
        if args.only and name not in args.only:
            continue
        verdict, states, elapsed, peak, note = run_one(
            name, model, constants, expect, args.build, args.threads,
            args.seconds)
        if verdict:
            passed += 1
        else:
            failed += 1
        miss = LISTED_MISSES.get(name, '') if not verdict else ''
        line = '%-18s %-4s %10d states %7.1f s %6d MB  %s%s' % (
            name, 'PASS' if verdict else 'FAIL', states, elapsed,
            peak // 1024, note, ('  [listed miss ' + miss + ']') if miss
            else '')
        print(line, flush=True)
        summary.append(line)

    with open(os.path.join(args.build, 'summary.txt'), 'w') as handle:
        handle.write('\n'.join(summary) + '\n')
    if args.cases:
        write_cases(args)
    print('%d passed, %d failed' % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
