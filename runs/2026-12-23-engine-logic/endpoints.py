#!/usr/bin/env python3
"""Share the LUT4 and CCU2C cells of one module of a yosys JSON netlist among
the flip-flops, RAM write ports, submodule inputs and outputs that they feed."""
import argparse
import collections
import json
import re
import sys

COMBINATIONAL = ('LUT4', 'CCU2C')
STORAGE = ('TRELLIS_FF', 'TRELLIS_DPR16X4', 'DP16KD')

# part of the table engine by endpoint name, first match wins
ENGINE_PARTS = [
    ('control queue', r'^(ram:ctl_store|ff:ctl_)'),
    ('bucket write and count', r'^ff:(write_value|write_pair|count_slots|count_value|count_bucket|count_return)$'),
    ('counters and register file',
     r'^ff:(count_(?!slots|value|bucket|return|lane|flushing)\w+|reg_rdata|add_events|weight|enable|cost|irq_\w+'
     r'|age_limit|age_period|hold_time|scrub_enable|flush_request|us_count|microsecond)$'),
    ('prefetch', r'^(ram:pf_|ff:pf_)'),
    ('in-flight frames', r'^(ram:flight|ff:flight_|ff:count_lane|ff:count_flushing)'),
    ('insert reads', r'^(ram:burst|ff:burst_|ff:planning)'),
    ('second relocation', r'^(ram:deep|ff:deep_)'),
    ('lookup queue', r'^(ram:q_data|ram:issue_bucket|ram:read_|ff:q_|ff:issue_|ff:read_valid|ff:read_bad|ff:cur_'
                     r'|ff:hx$|ff:hash_index|ff:hashed|ff:secondary)'),
    ('dispatch mix and tokens', r'^ff:(mix_|mixing|token|tokens|scrub_turn|accept_)'),
    ('key mix', r'^ff:key_(left|right|constant|round|tag|bucket|alternate|value|source)\w*$'),
    ('bucket registers', r'^ff:(primary_slots|alternate_slots|target_slots|found_slot|resident|free_slots|guest_slot'
                         r'|primary_match|alternate_match|target_bucket|home_bucket|read_bucket|guest_home'
                         r'|primary_bad|target_bad)$'),
    ('port arbitration', r'^(sub:port\.|ff:ex_request|ff:flush_pair|ff:flush_write_valid)'),
    ('scrub proposals', r'^(ff:scrub_|sub:scrub\.)'),
    ('stash access', r'^(ff:stash_|sub:stash\.)'),
    ('map operations, drain and resolve servers',
     r'^(ff:(sop|side_|session_|bind_|pending_|drain_|resolve_)|sub:map\.)'),
    ('execute state', r'^ff:(state|\w+_return|found\w*|skip_\w+|free_\w+|relocate_step\w*|target_\w+|key_\w+'
                      r'|alternate_known|returning|remove_guest|guest_\w+|fteid\w*|\w*_message|\w*_accepted'
                      r'|delete_\w+|header_unknown|allocate_\w+|move_index|write_pending)'),
]


def clean(name):
    return re.sub(r'\[\d+\]', '', name.lstrip('\\'))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--module', required=True)
    parser.add_argument('--parts', choices=['engine', 'prefix'], default='prefix')
    parser.add_argument('--rows', type=int, default=40)
    args = parser.parse_args()

    with open(args.netlist) as f:
        netlist = json.load(f)
    if args.module not in netlist['modules']:
        sys.exit(f'no module {args.module} in {args.netlist}')
    module = netlist['modules'][args.module]
    cells = module['cells']

    # names of nets and who reads them
    bit_name = {}
    for name, net in module['netnames'].items():
        if net.get('hide_name', 0):
            continue
        for bit in net['bits']:
            if isinstance(bit, int) and (bit not in bit_name or len(name) < len(bit_name[bit])):
                bit_name[bit] = name
    readers = collections.defaultdict(list)
    for cell_name, cell in cells.items():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) == 'input':
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append(cell_name)
    outputs = collections.defaultdict(list)
    for port, info in module['ports'].items():
        if info['direction'] == 'output':
            for bit in info['bits']:
                if isinstance(bit, int):
                    outputs[bit].append(port)

    def endpoint(cell_name):
        cell = cells[cell_name]
        kind = cell['type']
        if kind == 'TRELLIS_FF':
            return 'ff:' + clean(bit_name.get(cell['connections']['Q'][0], cell_name))
        if kind in ('TRELLIS_DPR16X4', 'DP16KD'):
            return 'ram:' + clean(re.sub(r'\.\d+\.\d+$', '', cell_name))
        return 'sub:' + clean(cell_name) + '.'

    # endpoints reached forward through combinational cells
    reached = {}

    def reach(cell_name):
        if cell_name in reached:
            return reached[cell_name]
        reached[cell_name] = frozenset()
        found = set()
        cell = cells[cell_name]
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) != 'output':
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                found.update('out:' + p for p in outputs.get(bit, []))
                for reader in readers.get(bit, []):
                    if cells[reader]['type'] in COMBINATIONAL:
                        found |= reach(reader)
                    else:
                        found.add(endpoint(reader))
        reached[cell_name] = frozenset(found)
        return reached[cell_name]

    sys.setrecursionlimit(200000)
    share = collections.defaultdict(collections.Counter)
    counted = collections.Counter()
    for cell_name, cell in cells.items():
        kind = cell['type']
        if kind in COMBINATIONAL:
            ends = reach(cell_name) or {'(none)'}
            for end in ends:
                share[end][kind] += 1.0 / len(ends)
            counted[kind] += 1
        elif kind in STORAGE:
            share[endpoint(cell_name)][kind] += 1
            counted[kind] += 1

    # shared out cells must add up to the module's own
    total = collections.Counter()
    for counts in share.values():
        total.update(counts)
    for kind in COMBINATIONAL + STORAGE:
        if round(total[kind]) != counted[kind]:
            sys.exit(f'{kind}: {total[kind]:.1f} shared out of {counted[kind]}')

    parts = collections.defaultdict(collections.Counter)
    members = collections.defaultdict(list)
    for end, counts in share.items():
        if args.parts == 'engine':
            part = next((label for label, rule in ENGINE_PARTS if re.search(rule, end)), 'other')
        else:
            part = re.split(r'[_.]', end.split(':', 1)[1])[0]
        parts[part].update(counts)
        members[part].append((counts['LUT4'] + 2 * counts['CCU2C'] + 6 * counts['TRELLIS_DPR16X4'], end))

    def lut_total(c):
        return c['LUT4'] + 2 * c['CCU2C'] + 6 * c['TRELLIS_DPR16X4']

    print('| Part | LUT4 total | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Largest endpoints |')
    print('|---|---:|---:|---:|---:|---:|---:|---|')
    for part, c in sorted(parts.items(), key=lambda kv: -lut_total(kv[1]))[:args.rows]:
        largest = ', '.join(f'{e.split(":", 1)[1]} {v:.0f}' for v, e in sorted(members[part], reverse=True)[:5])
        print(f"| {part} | {lut_total(c):,.0f} | {c['LUT4']:,.0f} | {c['CCU2C']:,.0f} | {c['TRELLIS_DPR16X4']:,.0f} "
              f"| {c['TRELLIS_FF']:,.0f} | {c['DP16KD']:,.0f} | {largest} |")
    print(f"| module total | {lut_total(total):,.0f} | {total['LUT4']:,.0f} | {total['CCU2C']:,.0f} "
          f"| {total['TRELLIS_DPR16X4']:,.0f} | {total['TRELLIS_FF']:,.0f} | {total['DP16KD']:,.0f} | |")


if __name__ == '__main__':
    main()
