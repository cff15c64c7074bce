# ============================================================================
# trace.py : compact tables of Murphi counterexample traces
# ============================================================================

import re
import sys

RULE = re.compile(r'^(?:Rule|Startstate) "([^"]+)"(?:, (.*))? fired\.$')
ASSIGN = re.compile(r'^([A-Za-z_][\w\[\]\.]*):(.*)$')


def parse(text):
    """Steps of a trace as (rule, params, full state after the step)."""
    steps = []
    state = {}
    inside = False
    rule = None
    params = {}
    for raw in text.splitlines():
        line = raw.strip()
        if line.startswith('The following is the error trace'):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith('End of the error trace'):
            break
        match = RULE.match(line)
        if match:
            rule = match.group(1)
            params = {}
            if match.group(2):
                for item in match.group(2).split(', '):
                    key, _, value = item.partition(': ')
                    params[key.strip()] = value.strip()
            continue
        if line.startswith('-----'):
            if rule is not None:
                steps.append((rule, params, dict(state)))
            rule = None
            continue
        match = ASSIGN.match(line)
        if match and rule is not None:
            state[match.group(1)] = match.group(2)
    return steps


def error_of(text):
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if line.startswith('The following is the error trace'):
            for follow in lines[number + 1:]:
                if follow.strip():
                    return follow.strip()
    return ''


def short(value):
    if not value or value == 'Undefined':
        return '-'
    return re.sub(r'(Slot|In|Out)_(\d+)',
                  lambda m: m.group(1)[0].lower() + m.group(2), value)


# ----------------------------------------------------------------------------
# Pipeline model: one line per clock cycle
# ----------------------------------------------------------------------------

def pipeline_table(steps):
    rows = []
    before = steps[0][2] if steps else {}
    pending = []
    cycle = 0
    for rule, params, after in steps[1:]:
        if rule == 'descriptor':
            pending.append('desc %s->q%s len %s' % (
                short(after.get('enq.slot')), after.get('enq.q'),
                after.get('enq.len')))
        elif rule == 'credit pulse':
            pending.append('credit')
        elif rule.startswith('phase'):
            events = list(pending)
            pending = []
            if before.get('lw.valid') == 'true':
                events.append('link %s<-%s' % (short(before.get('lw.addr')),
                                               short(before.get('lw.nxt'))))
            if rule == 'phase 0':
                if before.get('finZ.valid') == 'true':
                    events.append('grant %s' % short(before.get('finZ.slot')))
                grants1 = [o for o, key in (('0', 'a1'), ('1', 'b1'))
                           if params.get(key) in ('GMe', 'true')]
                grants2 = [o for o, key in (('0', 'a2'), ('1', 'b2'))
                           if params.get(key) in ('GMe', 'true')]
                if params.get('a1') == 'GOther':
                    events.append('g1 o0->other')
                if params.get('a2') == 'GOther':
                    events.append('g2 o0->other')
                if grants1:
                    events.append('g1 ' + ','.join('o' + g for g in grants1))
                if grants2:
                    events.append('g2 ' + ','.join('o' + g for g in grants2))
                if (before.get('accO.valid') == 'true'
                        and after.get('survO') == 'false'):
                    events.append('acc o%s cancelled' % before.get('accO.out'))
            else:
                if after.get('finZ.valid') == 'true':
                    events.append('fin q%s %s len %s%s%s' % (
                        after.get('finZ.out'), short(after.get('finZ.slot')),
                        after.get('finZ.len'),
                        ' it1' if after.get('finZ.it1') == 'true' else '',
                        ' last' if after.get('finZ.last') == 'true' else ''))
                if after.get('accO.valid') == 'true':
                    events.append('acc o%s' % after.get('accO.out'))
                take = after.get('takeZ', '0')
                if take != '0':
                    events.append('o0 takes %s' % take)
            counts = '%s/%s' % (after.get('count[0]'), after.get('count[1]'))
            heads = '%s/%s' % (short(after.get('head[0]')),
                               short(after.get('head[1]')))
            rows.append((str(cycle), before.get('phase', '?'), counts, heads,
                         after.get('cred', '-'), '; '.join(events)))
            cycle += 1
        before = after
    lines = ['%-5s %-5s %-6s %-9s %-4s %s' % ('cycle', 'phase', 'count',
                                              'head', 'cred', 'events')]
    for row in rows:
        lines.append('%-5s %-5s %-6s %-9s %-4s %s' % row)
    return lines


# ----------------------------------------------------------------------------
# Message model: one line per message step
# ----------------------------------------------------------------------------

def messages_table(steps):
    lines = ['%-4s %s' % ('step', 'event')]
    for number, (rule, params, after) in enumerate(steps[1:], start=1):
        text = rule
        if rule == 'ingress sends descriptor':
            port = params.get('i', '')
            text = '%s sends descriptor %s for %s, %s flits' % (
                short(port), short(params.get('n')), short(params.get('o')),
                after.get('desc[%s].len' % port, '?'))
        elif params:
            text += ' (' + ', '.join('%s %s' % (k, short(v))
                                     for k, v in params.items()) + ')'
        lines.append('%-4d %s' % (number, text))
    return lines


def table(kind, text):
    steps = parse(text)
    if kind == 'pipeline':
        return pipeline_table(steps)
    return messages_table(steps)


if __name__ == '__main__':
    kind, path = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()
    print(error_of(text))
    print('\n'.join(table(kind, text)))
