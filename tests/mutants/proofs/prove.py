#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
CASES = ROOT / 'tests/cases/mutants'
ESTIMATOR_RTL = ['camas_pkg.sv', 'mac_array.sv', 'reciprocal.sv', 'ldl_solver.sv', 'estimator.sv']
ESTIMATOR_IN = ['clk', 'rst_n', 'cmd_valid', 'cmd_op', 'cmd_user', 'cmd_source', 'burst_base', 'burst_table',
                'burst_offset0', 'burst_offset1', 'burst_gain', 'sample_rd_data', 'coef_rd_data',
                'residual_rd_data', 'dec0', 'dec1']
ESTIMATOR_OUT = ['cmd_done', 'strong_user', 'fallback', 'noise_exp', 'taps', 'ss_bus', 'soft_shift',
                 'sample_rd_en', 'sample_rd_index', 'coef_rd_en', 'coef_rd_addr', 'residual_rd_en',
                 'residual_rd_index', 'mf_valid', 'mf_z']
ISSUE_REGS = ['mac_valid', 'mac_a', 'mac_b', 'mac_group', 'mac_first', 'mac_init_a', 'mac_init_b',
              'mac_shift_a', 'mac_shift_b', 'mac_negate', 'mac_tag']
ARRAY_OUT = ['acc_a', 'acc_b', 'acc_valid', 'acc_tag', 'product', 'product_valid', 'product_tag']
GATE_BOX = HERE / 'clock_gate_box.sv'


def rtl(names):
    return ' '.join(str(ROOT / 'rtl' / n) for n in names)


def run(cmd, log, timeout):
    with open(log, 'w') as out:
        try:
            result = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f'{cmd[0]} ran out of its {timeout} s: {log}')
    if result.returncode != 0:
        sys.exit(f'{cmd[0]} exited with {result.returncode}: {log}')
    return Path(log).read_text()


def yosys(out, name, script, timeout=1800):
    path = out / f'{name}.ys'
    path.write_text(script)
    run(['yosys', '-q', '-l', str(out / f'{name}.log'), str(path)], out / f'{name}.out', timeout)


AIGER_TAIL = """async2sync
dffunmap
setundef -undriven -zero
setundef -init -zero
opt -fast
techmap
opt -fast
dffunmap
setundef -zero
aigmap
opt_clean
write_aiger -zinit {aig}
"""


def pdr(out, aig, seconds):
    text = run(['yosys-abc', '-c', f'read_aiger {aig}; fold; strash; scleanup; &get; &scl; &lcorr; &scorr; '
                f'&put; print_stats; pdr -T {seconds}'], out / 'pdr.log', seconds + 300)
    if re.search(r'^Property proved\.', text, re.M):
        return 'PROVED'
    if re.search(r'was asserted in frame \d+', text):
        return 'REFUTED'
    sys.exit(f'no answer from the property search: {out / "pdr.log"}')


def sat(out, aig, terms):
    # each compared term on its own cone, so that no term waits on another
    def one(i):
        log = out / f'sat_{i}.log'
        text = run(['yosys-abc', '-c', f'read_aiger {aig}; cone -O {i}; strash; dc2; dsat'], log, 1800)
        if re.search(r'^UNSATISFIABLE', text, re.M):
            return 'PROVED'
        if re.search(r'^SATISFIABLE', text, re.M):
            return 'REFUTED'
        sys.exit(f'no answer from the solver: {log}')
    with ThreadPoolExecutor(8) as pool:
        verdicts = list(pool.map(one, range(terms)))
    return 'REFUTED' if 'REFUTED' in verdicts else 'PROVED'


def sby(out, name, mode, depth, engine, script, files, bounded=False):
    # bounded: the claim itself ends within the depth, so a search that finds
    # no failure up to it proves the claim
    path = out / f'{name}.sby'
    path.write_text(f'[options]\nmode {mode}\ndepth {depth}\n\n[engines]\n{engine}\n\n[script]\n{script}\n'
                    '[files]\n' + '\n'.join(str(f) for f in files) + '\n')
    shutil.rmtree(out / name, ignore_errors=True)
    with open(out / f'{name}.out', 'w') as log:
        try:
            subprocess.run(['sby', '-f', str(path)], cwd=out, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            sys.exit(f'sby ran out of time: {out / name}.out')
    text = (out / f'{name}.out').read_text()
    if (mode == 'prove' or bounded) and re.search(r'DONE \(PASS, rc=0\)', text):
        return 'PROVED'
    if re.search(r'DONE \(FAIL, rc=2\)', text):
        return 'REFUTED'
    sys.exit(f'sby gave no answer: {out / name}.out')


# MULTIPLIER ARRAY OF MUTANT 9
def array(out, patch, seconds):
    mutant = out / 'mac_array_mutant.sv'
    shutil.copy(ROOT / 'rtl/mac_array.sv', mutant)
    run(['patch', '--no-backup-if-mismatch', str(mutant), str(CASES / patch)], out / 'patch.log', 60)
    text = mutant.read_text()
    if not re.search(r'^module mac_array$', text, re.M):
        sys.exit('the patched copy lost its module line')
    mutant.write_text(re.sub(r'^module mac_array$', 'module mac_array_mutant', text, flags=re.M))
    yosys(out, 'array', f"""read_slang {rtl(['camas_pkg.sv', 'mac_array.sv'])} {mutant} {HERE / 'array_miter.sv'} --top array_miter
prep -top array_miter -flatten
memory_map
opt -fast
""" + AIGER_TAIL.format(aig=out / 'array.aig'))
    return pdr(out, out / 'array.aig', seconds)


# BANK GATES
# A latch-based gate passes an edge only after an enabled low phase, so each
# flop on a bank gate's clock takes the gate's own clock with its enable, and
# the gate goes. The test enable is held low, as in functional mode.
def ungate(src, dst):
    blocks = re.split(r'(?m)^(?=  cell )', src.read_text())
    gates = {}
    for k, block in enumerate(blocks):
        if not block.startswith('  cell \\clock_gate '):
            continue
        end = block.index('\n  end\n') + len('\n  end\n')
        pins = dict(re.findall(r'^    connect \\(\w+) (.+)$', block[:end], re.M))
        gates[pins['gclk']] = (pins['clk'], pins['enable'])
        blocks[k] = block[end:]
        blocks[k - 1] = re.sub(r'(?m)(^  attribute .*\n)+\Z', '', blocks[k - 1])
    used = set()
    for k, block in enumerate(blocks):
        clocked = re.search(r'^    connect \\CLK (.+)$', block, re.M)
        if not clocked or clocked.group(1) not in gates:
            continue
        if not block.startswith('  cell $dff ') or '    parameter \\CLK_POLARITY 1\n' not in block:
            sys.exit('a cell on a bank clock that is not a plain flop: ' + block.splitlines()[0])
        clock, enable = gates[clocked.group(1)]
        block = block.replace('  cell $dff ', '  cell $dffe ', 1)
        block = block.replace('    parameter \\CLK_POLARITY 1\n', '    parameter \\CLK_POLARITY 1\n    parameter \\EN_POLARITY 1\n', 1)
        blocks[k] = block.replace(clocked.group(0), f'    connect \\CLK {clock}\n    connect \\EN {enable}', 1)
        used.add(clocked.group(1))
    if used != set(gates):
        sys.exit('a bank gate that clocks no flop: ' + ', '.join(sorted(set(gates) - used)))
    dst.write_text(''.join(blocks))
    return len(gates)


def elaborate(out, name, files, top, defines=(), options=''):
    # the design with its processes and memories mapped to flops and its bank gates taken out, as RTLIL
    yosys(out, f'{name}_raw', f"read_slang {GATE_BOX} {files} --top {top} {' '.join('-D ' + d for d in defines)} {options}\n"
          f"proc\nmemory_map\ndelete =clock_gate\nwrite_rtlil {out / (name + '_raw.il')}\n")
    gates = ungate(out / f'{name}_raw.il', out / f'{name}.il')
    (out / f'{name}_raw.il').unlink()
    (out / f'{name}.txt').write_text(f'{gates} bank gates taken out\n')
    return out / f'{name}.il'


# BIT-LEVEL INDUCTIVE STEP
# Two copies of the estimator's next-state logic share every state bit but the
# listed free ones, which must be equal wherever their guard holds.
def expose(out, cut, name='comb', files=None, top='estimator'):
    cuts = ' '.join(f'{top}/w:u_mac_array.{n}' for n in ARRAY_OUT)
    lines = ['memory_map', 'opt -fast']
    if cut:
        lines += [f'expose -cut {cuts}', 'expose ' + ' '.join(f'{top}/w:{n}' for n in ISSUE_REGS)]
    lines += ['opt -fast', 'dffunmap', 'opt_clean', 'expose -evert-dff', 'opt_clean', f'write_json {out / (name + ".json")}']
    design = elaborate(out, name, files or rtl(ESTIMATOR_RTL), top)
    yosys(out, name, f'read_rtlil {design}\n' + '\n'.join(lines) + '\n')
    return json.loads((out / f'{name}.json').read_text())['modules'][top]['ports']


def solver_mutant(out, patch):
    # the solver's mutant in a copy of the estimator that instantiates it
    solver = out / 'ldl_solver_mutant.sv'
    shutil.copy(ROOT / 'rtl/ldl_solver.sv', solver)
    run(['patch', '--no-backup-if-mismatch', str(solver), str(CASES / patch)], out / 'patch.log', 60)
    text = solver.read_text()
    if not re.search(r'^module ldl_solver$', text, re.M):
        sys.exit('the patched copy lost its module line')
    solver.write_text(re.sub(r'^module ldl_solver$', 'module ldl_solver_mutant', text, flags=re.M))
    estimator = out / 'estimator_mutant.sv'
    text = (ROOT / 'rtl/estimator.sv').read_text()
    if len(re.findall(r'^module estimator$', text, re.M)) != 1 or len(re.findall(r'^  ldl_solver #\($', text, re.M)) != 1:
        sys.exit('the estimator has changed its module or solver lines')
    text = re.sub(r'^module estimator$', 'module estimator_mutant', text, flags=re.M)
    estimator.write_text(re.sub(r'^  ldl_solver #\($', '  ldl_solver_mutant #(', text, flags=re.M))
    files = rtl(['camas_pkg.sv', 'mac_array.sv', 'reciprocal.sv']) + f' {solver} {estimator}'
    return expose(out, False, 'comb_mutant', files, 'estimator_mutant')


def read_list(name):
    lines = [line.split('#')[0].strip() for line in (HERE / name).read_text().splitlines()]
    return [line for line in lines if line]


def step(out, mode, free, quiet, relation):
    ports = expose(out, mode == 'results')
    gate_ports, gate_top = ports, 'estimator'
    if mode == 'solver':
        gate_ports, gate_top = solver_mutant(out, 'solver_w_store_unqualified.patch'), 'estimator_mutant'
        if sorted(n for n in gate_ports if n.endswith('.d')) != sorted(n for n in ports if n.endswith('.d')):
            sys.exit('the mutant has other registers than the original')
    regs = [n[:-2] for n in ports if n.endswith('.d')]
    index = {}
    for r in regs:
        for b in ports[r + '.d']['bits']:
            if not isinstance(b, int):
                sys.exit(f'constant bit in the next state of {r}')
            index.setdefault(b, len(index))
    width = len(index)
    bits = {r: [index[b] for b in ports[r + '.d']['bits']] for r in regs}
    mapped = {}
    for r in regs:
        for b, i in zip(gate_ports[r + '.d']['bits'], bits[r]):
            if mapped.setdefault(b, i) != i:
                sys.exit(f'{r} joins other state bits in the mutant')
    for r in list(free) + [q for q in re.findall(r'R\(([^)]*)\)', ' '.join(free.values()) + ' ' + ' '.join(quiet))]:
        if r not in bits:
            sys.exit(f'no register {r} in the estimator')
    free_bits = {i for r in free for i in bits[r]}

    def vec(name, r):
        return '{' + ', '.join(f'{name}[{i}]' for i in reversed(bits[r])) + '}'

    def sub(expr, name):
        return re.sub(r'R\(([^)]*)\)', lambda m: vec(name, m.group(1)), expr)

    inputs = ESTIMATOR_IN + (['u_mac_array.product.i', 'u_mac_array.product_valid.i', 'u_mac_array.product_tag.i']
                             if mode == 'results' else [])
    compared = ESTIMATOR_OUT + (ISSUE_REGS if mode == 'results' else [])

    def port(n):
        return 'p_' + re.sub(r'\W', '_', n)

    v = ['module step (']
    decl = [f'  input [{len(ports[n]["bits"]) - 1}:0] {port(n)}' for n in inputs]
    decl += [f'  input [{width - 1}:0] s', f'  input [{width - 1}:0] s_alt']
    if mode == 'results':
        decl += ['  input acc_valid', '  input [11:0] acc_tag', '  input [47:0] acc_a', '  input [47:0] acc_b',
                 '  input idle_valid', '  input [11:0] idle_tag', '  input [47:0] idle_a', '  input [47:0] idle_b']
    elif mode == 'enable':
        decl += ['  input enable']
    v.append(',\n'.join(decl))
    v.append(');')
    v.append(f'  wire [{width - 1}:0] sm, dg, dm, ng;')
    for i in range(width):
        v.append(f'  assign sm[{i}] = {"s_alt" if i in free_bits else "s"}[{i}];')
    if mode == 'results':
        # with no result in the original, the other copy sees none or one of tag 0
        tag = "idle_tag" if relation == 'keep' else "(idle_valid ? 12'd0 : idle_tag)"
        v.append('  wire m_acc_valid = acc_valid | idle_valid;')
        v.append(f'  wire [11:0] m_acc_tag = acc_valid ? acc_tag : {tag};')
        v.append('  wire [47:0] m_acc_a = acc_valid ? acc_a : idle_a;')
        v.append('  wire [47:0] m_acc_b = acc_valid ? acc_b : idle_b;')
    if mode == 'solver':
        v.append(f"  wire signed [47:0] held_acc = {vec('s', 'u_mac_array.acc_a')};")
        v.append(f"  wire [11:0] held_tag = {vec('s', 'u_mac_array.acc_tag')};")
        v.append("  wire signed [47:0] held_rounded = (held_acc + 48'sd2048) >>> 12;")
        v.append("  wire [15:0] held_short = held_rounded > 48'sd32767 ? 16'h7fff : "
                 "held_rounded < -48'sd32768 ? 16'h8000 : held_rounded[15:0];")
    for side, state, nxt in (('g', 's', 'dg'), ('m', 'sm', 'dm')):
        # one step is one edge of the estimator's clock, on which the bank gates' term is true
        conn = [f'.\\{n} ({port(n)})' for n in inputs] + [".clock_en (1'b1)"]
        if mode == 'results':
            prefix = '' if side == 'g' else 'm_'
            conn += [f'.\\u_mac_array.{n}.i ({prefix}{n})' for n in ['acc_valid', 'acc_tag', 'acc_a', 'acc_b']]
        for n in compared:
            v.append(f'  wire [{len(ports[n]["bits"]) - 1}:0] {side}_{n};')
            conn.append(f'.{n} ({side}_{n})')
        driven = set()
        for k, r in enumerate(regs):
            conn.append(f'.\\{r}.q ({vec(state, r)})')
            v.append(f'  wire [{len(bits[r]) - 1}:0] {side}_d{k};')
            conn.append(f'.\\{r}.d ({side}_d{k})')
            for j, i in enumerate(bits[r]):
                if i not in driven:
                    driven.add(i)
                    v.append(f'  assign {nxt}[{i}] = {side}_d{k}[{j}];')
        v.append(f'  {"estimator" if side == "g" else gate_top} {side}_copy (' + ', '.join(conn) + ');')
    if mode in ('results', 'solver'):
        v.append('  assign ng = dg;')
    else:
        # the gated copy keeps its state while its clock is stopped
        v.append('  assign ng = enable ? dg : s;')
    pre = [f'(!({sub(g, "s")}) || {vec("s", r)} == {vec("sm", r)})' for r, g in free.items()]
    if mode == 'enable':
        pre.append(f'(enable || ({port("rst_n")} && !{port("cmd_valid")}'
                   + ''.join(f' && ({sub(q, "s")})' for q in quiet) + '))')
    if mode == 'solver':
        pre += [sub(q, 's') for q in quiet]
    post = []
    guards = {'sample_rd_index': 'sample_rd_en', 'coef_rd_addr': 'coef_rd_en', 'residual_rd_index': 'residual_rd_en'}
    for n in compared:
        if mode == 'enable' and n in guards:
            post.append(f'(!g_{guards[n]} || g_{n} == m_{n})')
        else:
            post.append(f'g_{n} == m_{n}')
    for r in regs:
        if mode == 'results' and r.startswith('u_mac_array.'):
            continue
        if r in free:
            post.append(f'(!({sub(free[r], "ng")}) || {vec("ng", r)} == {vec("dm", r)})')
        elif not set(bits[r]) & free_bits:
            post.append(f'{vec("ng", r)} == {vec("dm", r)}')
    v.append('  wire pre = ' + ' && '.join(pre or ['1\'b1']) + ';')
    for i, term in enumerate(post):
        v.append(f'  wire post_{i} = {term};')
    v.append('  always @* if (pre) begin')
    v += [f'    assert (post_{i});' for i in range(len(post))]
    v.append('  end')
    v.append('endmodule')
    (out / 'step.v').write_text('\n'.join(v) + '\n')
    (out / 'step.txt').write_text(f'{width} state bits, {len(free_bits)} free, {len(post)} compared terms\n')
    yosys(out, 'step', f"""read_json {out / 'comb.json'}
{f"read_json {out / 'comb_mutant.json'}" if mode == 'solver' else ''}
read_verilog -formal {out / 'step.v'}
hierarchy -top step
proc
chformal -lower
flatten
opt_clean
setundef -undriven -zero
opt -fast
techmap
opt -fast
aigmap
opt_clean
write_aiger {out / 'step.aig'}
""")
    return sat(out, out / 'step.aig', len(post))


# ISSUE STREAM OF THE ESTIMATOR
ISSUE_PROOFS = {
    'idle': ('IDLE_ISSUES', 'prove', 4, 'smtbmc yices'),
    'solver': ('SOLVER_SUMS', 'prove', 1, 'abc pdr'),
    'row': ('ROW_SUMS', 'prove', 1, 'abc pdr'),
    'error': ('ERROR_SUMS PROTOCOL', 'prove', 24, 'smtbmc yices'),
    'other': ('OTHER_SUMS', 'prove', 1, 'abc pdr'),
    'false': ('FALSE_CLAIM', 'bmc', 60, 'smtbmc yices'),
}


def issue(out, which):
    defines, mode, depth, engine = ISSUE_PROOFS[which]
    probes = ISSUE_REGS[:1] + ['mac_first', 'mac_a', 'mac_init_a', 'mac_init_b', 'mac_negate', 'mac_tag', 'state']
    design = elaborate(out, 'estimator', rtl(ESTIMATOR_RTL), 'estimator')
    files = [design, HERE / 'estimator_issue.v']
    script = f"""read_rtlil {design.name}
rename estimator estimator_probe
expose {' '.join(f'estimator_probe/w:{n}' for n in probes)}
cutpoint estimator_probe/w:u_mac_array.acc_a estimator_probe/w:u_mac_array.acc_b estimator_probe/w:u_mac_array.product
read_verilog -formal {' '.join('-D' + d for d in defines.split())} estimator_issue.v
hierarchy -top estimator_issue
proc
flatten
memory_map
opt -fast
setundef -undriven -zero
setundef -init -zero
"""
    return sby(out, 'issue', mode, depth, engine, script, files)


# SOLVER ROWS
def rows(out, defines):
    design = elaborate(out, 'solver_rows', f"{rtl(ESTIMATOR_RTL)} {HERE / 'solver_rows.sv'}", 'solver_rows', defines)
    files = [design]
    script = f"""read_rtlil {design.name}
prep -top solver_rows
cutpoint solver_rows/w:u_estimator.u_mac_array.product
setundef -undriven -zero
setundef -init -zero
"""
    return sby(out, 'rows', 'prove', 24 if defines else 8, 'smtbmc yices', script, files)


def solver_facts(with_held):
    # what the solver's step assumes of the original's state
    facts = ["(!((R(u_solver.state) == 0 && R(solver_start)) || R(u_solver.state) == 4'd1 || "
             "R(u_solver.state) == 4'd2) || held_tag[10:8] != 3'd1)",
             "(R(u_solver.state) != 0 || (!R(u_solver.row_valid_q1) && !R(u_solver.row_valid_q2) && "
             "!R(u_solver.row_valid_q3) && !R(u_solver.row_valid_q4)))",
             "(!R(u_solver.row_valid_q4) || R(u_solver.state) == 4'd1 || R(u_solver.state) == 4'd2)"]
    if with_held:
        held = "R(u_solver.state) != 0 && held_tag[10:8] == 3'd1 && !(R(u_mac_array.acc_valid) && held_tag[11] && held_tag[0])"
        for i in range(1, 10):
            for j in range(i):
                facts.append(f"(!({held} && held_tag[7:4] == 4'd{i} && R(u_solver.column) == 4'd{j}) || "
                             f"R(u_solver.w_store[{i * (i - 1) // 2 + j}]) == held_short)")
    return facts


def held_facts(suffix):
    # the fourth fact of the solver's step, on one state vector
    held = (f"R(u_solver.state) != 0 && held_tag{suffix}[10:8] == 3'd1 && "
            f"!(R(u_mac_array.acc_valid) && held_tag{suffix}[11] && held_tag{suffix}[0])")
    facts = []
    for i in range(1, 10):
        for j in range(i):
            facts.append(f"(!({held} && held_tag{suffix}[7:4] == 4'd{i} && R(u_solver.column) == 4'd{j}) || "
                         f"R(u_solver.w_store[{i * (i - 1) // 2 + j}]) == held_short{suffix})")
    return facts


def held_step(out, column_fact):
    # One step of the original estimator: a held W result equals its W store
    # entry at the next edge if it does now, given the facts that the command
    # proofs and solver-rows show.
    ports = expose(out, False)
    regs = [n[:-2] for n in ports if n.endswith('.d')]
    index = {}
    for r in regs:
        for b in ports[r + '.d']['bits']:
            if not isinstance(b, int):
                sys.exit(f'constant bit in the next state of {r}')
            index.setdefault(b, len(index))
    width = len(index)
    bits = {r: [index[b] for b in ports[r + '.d']['bits']] for r in regs}
    for r in ['u_solver.state', 'u_solver.column', 'u_solver.row_valid_q4', 'solver_start', 'u_mac_array.acc_a',
              'u_mac_array.acc_tag', 'u_mac_array.acc_valid', 'u_mac_array.valid_q4'] + [f'u_solver.w_store[{p}]' for p in range(45)]:
        if r not in bits:
            sys.exit(f'no register {r} in the estimator')

    def vec(name, r):
        return '{' + ', '.join(f'{name}[{i}]' for i in reversed(bits[r])) + '}'

    def sub(expr, name):
        return re.sub(r'R\(([^)]*)\)', lambda m: vec(name, m.group(1)), expr)

    def port(n):
        return 'p_' + re.sub(r'\W', '_', n)

    v = ['module held_step (']
    decl = [f'  input [{len(ports[n]["bits"]) - 1}:0] {port(n)}' for n in ESTIMATOR_IN]
    decl += [f'  input [{width - 1}:0] s']
    v.append(',\n'.join(decl))
    v.append(');')
    v.append(f'  wire [{width - 1}:0] dg;')
    conn = [f'.\\{n} ({port(n)})' for n in ESTIMATOR_IN] + [".clock_en (1'b1)"]
    driven = set()
    for k, r in enumerate(regs):
        conn.append(f'.\\{r}.q ({vec("s", r)})')
        v.append(f'  wire [{len(bits[r]) - 1}:0] g_d{k};')
        conn.append(f'.\\{r}.d (g_d{k})')
        for j, i in enumerate(bits[r]):
            if i not in driven:
                driven.add(i)
                v.append(f'  assign dg[{i}] = g_d{k}[{j}];')
    v.append('  estimator g_copy (' + ', '.join(conn) + ');')
    for name, suffix in (('s', ''), ('dg', '_next')):
        v.append(f"  wire signed [47:0] held_acc{suffix} = {vec(name, 'u_mac_array.acc_a')};")
        v.append(f"  wire [11:0] held_tag{suffix} = {vec(name, 'u_mac_array.acc_tag')};")
        v.append(f"  wire signed [47:0] held_rounded{suffix} = (held_acc{suffix} + 48'sd2048) >>> 12;")
        v.append(f"  wire [15:0] held_short{suffix} = held_rounded{suffix} > 48'sd32767 ? 16'h7fff : "
                 f"held_rounded{suffix} < -48'sd32768 ? 16'h8000 : held_rounded{suffix}[15:0];")
    pre = [sub(q, 's') for q in held_facts('')]
    pre += [sub(q, 's') for q in solver_facts(False)]
    # a valid result of the W kind while the solver runs is its own and taken
    pre.append(sub("(!(R(u_mac_array.acc_valid) && held_tag_next[10:8] == 3'd1 && R(u_solver.state) != 0) || "
                   "(held_tag_next[11] && held_tag_next[0]))", 'dg'))
    if column_fact:
        # the column stays while the accumulators keep a W result, at an edge
        # without reset (a reset edge ends the solve, so no W result is held after it)
        pre.append(f"(!({port('rst_n')} && !{vec('s', 'u_mac_array.valid_q4')} && held_tag[10:8] == 3'd1 && "
                   f"{vec('s', 'u_solver.state')} != 0) || {vec('dg', 'u_solver.column')} == {vec('s', 'u_solver.column')})")
    post = [sub(q, 'dg') for q in held_facts('_next')]
    v.append('  wire pre = ' + ' && '.join(pre) + ';')
    for i, term in enumerate(post):
        v.append(f'  wire post_{i} = {term};')
    v.append('  always @* if (pre) begin')
    v += [f'    assert (post_{i});' for i in range(len(post))]
    v.append('  end')
    v.append('endmodule')
    (out / 'step.v').write_text('\n'.join(v) + '\n')
    (out / 'step.txt').write_text(f'{width} state bits, {len(post)} compared terms\n')
    yosys(out, 'step', f"""read_json {out / 'comb.json'}
read_verilog -formal {out / 'step.v'}
hierarchy -top held_step
proc
chformal -lower
flatten
opt_clean
setundef -undriven -zero
opt -fast
techmap
opt -fast
aigmap
opt_clean
write_aiger {out / 'step.aig'}
""")
    return sat(out, out / 'step.aig', len(post))


# IDLE SET OF THE ESTIMATOR
# The idle set of gate_quiet.txt, written as SystemVerilog conditions on the
# estimator's registers: all of it, the registers outside the array and its
# issue registers, those of the array, and the start of a command (outside
# the array, with the array's valid flags and tags).
IDLE_ARRAY = re.compile(r'^(mac_|u_mac_array\.)')
IDLE_FLOW = re.compile(r'^(mac_valid|mac_tag|u_mac_array\.(valid_q\d|acc_valid|tag_q\d))$')
IDLE_UNPACKED = {'u_mac_array.partial_a_q': 3, 'u_mac_array.partial_b_q': 3}


def quiet_terms(out):
    terms = []
    for line in read_list('gate_quiet.txt'):
        m = re.fullmatch(r'R\(([\w.\[\]]+)\)\s*==\s*(\d+)', line)
        if not m:
            sys.exit(f'an idle-set line that the proofs cannot read: {line}')
        terms.append(m.groups())

    def cond(keep):
        parts = []
        for n, value in terms:
            if keep(n):
                names = [f'{n}[{k}]' for k in range(IDLE_UNPACKED[n])] if n in IDLE_UNPACKED else [n]
                parts += [f'(u_estimator.{name} == {value})' for name in names]
        if not parts:
            sys.exit('an empty part of the idle set')
        return ' && '.join(parts)

    sets = {'QUIET_ALL': lambda n: True,
            'QUIET_CONTROL': lambda n: not IDLE_ARRAY.match(n),
            'QUIET_ARRAY': lambda n: bool(IDLE_ARRAY.match(n)),
            'QUIET_START': lambda n: not IDLE_ARRAY.match(n) or bool(IDLE_FLOW.match(n))}
    (out / 'quiet_terms.svh').write_text(''.join(f'`define {k} {cond(keep)}\n' for k, keep in sets.items()))


def lemma(out, top, defines, mode, depth, engine, cuts=(), bounded=False):
    quiet_terms(out)
    design = elaborate(out, top, f"{rtl(ESTIMATOR_RTL)} {HERE / (top + '.sv')}", top, defines, f'-I {out}')
    files = [design]
    cut = ' '.join(f'{top}/w:u_estimator.u_mac_array.{c}' for c in cuts)
    script = f"""read_rtlil {design.name}
prep -top {top}
memory_map
opt_clean
{'cutpoint ' + cut if cut else ''}
setundef -undriven -zero
"""
    return sby(out, top, mode, depth, engine, script, files, bounded)


# one command of each kind: its define and the search depth, past the
# harness's limit for the command and the edge after cmd_done
COMMANDS = {'estimate': ('OP=0', 275), 'filter': ('OP=1', 195), 'solve': ('OP=2', 525), 'bad': ('OP=2 SHORT_LIMIT', 525)}
IDLE_LEMMAS = {'drain': ('DRAIN=6', 'bmc', 7, 'abc bmc3'), 'drain-bad': ('DRAIN=5', 'bmc', 6, 'abc bmc3'),
               'reset': ('RESET=16', 'bmc', 17, 'abc bmc3'), 'reset-bad': ('RESET=2', 'bmc', 3, 'abc bmc3'),
               'step': ('IDLE_STEP', 'prove', 1, 'smtbmc yices'), 'false': ('FALSE_CLAIM', 'bmc', 40, 'smtbmc yices')}


# SEQUENCER AND ESTIMATOR
def gate_enable(src, dst, clock, enable):
    # The estimator's flops take the core clock with the gate's enable, which
    # is what a latch-based gate passes: an edge only after an enabled low phase.
    text = src.read_text()
    moved = 0
    blocks = re.split(r'(?m)^(?=  cell )', text)
    for k, block in enumerate(blocks):
        clocked = re.search(r'^    connect \\CLK \\' + re.escape(clock) + r'$', block, re.M)
        if not clocked:
            continue
        if not block.startswith('  cell $dff ') or '    parameter \\CLK_POLARITY 1\n' not in block:
            sys.exit('a cell on the gated clock that is not a plain flop: ' + block.splitlines()[0])
        block = block.replace('  cell $dff ', '  cell $dffe ', 1)
        block = block.replace('    parameter \\CLK_POLARITY 1\n', '    parameter \\CLK_POLARITY 1\n    parameter \\EN_POLARITY 1\n', 1)
        block = block.replace(clocked.group(0), f'    connect \\CLK \\clk\n    connect \\EN \\{enable}', 1)
        blocks[k] = block
        moved += 1
    if moved == 0:
        sys.exit('no flop on the gated clock')
    dst.write_text(''.join(blocks))
    return moved


def core(out, defines):
    files = ESTIMATOR_RTL + ['sequencer.sv']
    design = elaborate(out, 'core_model', f"{rtl(files)} {HERE / 'core_model.sv'}", 'core_model', defines)
    yosys(out, 'core', f"""read_rtlil {design}
memory_map
opt_clean
write_rtlil {out / 'core_raw.il'}
""")
    moved = gate_enable(out / 'core_raw.il', out / 'core.il', 'est_clk', 'gate_enable')
    (out / 'core.txt').write_text(f'{moved} flop cells of the estimator on the gate enable\n')
    script = """read_rtlil core.il
hierarchy -top core_model
cutpoint core_model/w:u_estimator.u_mac_array.acc_a core_model/w:u_estimator.u_mac_array.acc_b core_model/w:u_estimator.u_mac_array.product
setundef -undriven -zero
setundef -init -zero
"""
    return sby(out, 'core', 'prove', 30 if defines else 12, 'smtbmc yices', script, [out / 'core.il'])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('proof')
    parser.add_argument('--out', required=True)
    parser.add_argument('--expect', choices=['PROVED', 'REFUTED'], default='PROVED')
    parser.add_argument('--seconds', type=int, default=1200)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    name = args.proof
    if name == 'array':
        verdict = array(out, 'mac_valid_stuck.patch', args.seconds)
    elif name == 'array-bad':
        verdict = array(out, 'mac_result_early.patch', args.seconds)
    elif name in ('results', 'results-bad'):
        free = {'u_solver.tap_index': 'R(u_solver.tap_write)', 'u_solver.tap_value': 'R(u_solver.tap_write)'}
        verdict = step(out, 'results', free, [], 'keep' if name.endswith('bad') else 'zero')
    elif name.startswith('issue-'):
        verdict = issue(out, name[len('issue-'):])
    elif name in ('gate', 'gate-bad'):
        free = dict(line.split(None, 1) for line in read_list('gate_free.txt'))
        quiet = read_list('gate_quiet.txt')
        if name == 'gate-bad':
            quiet = [q for q in quiet if q != 'R(state) == 0']
        verdict = step(out, 'enable', free, quiet, None)
    elif name in ('solver', 'solver-bad'):
        free = {f'u_solver.w_store[{p}]': 'R(u_solver.state) != 0' for p in range(45)}
        verdict = step(out, 'solver', free, solver_facts(name == 'solver'), None)
    elif name.startswith('command-'):
        if name[len('command-'):] not in COMMANDS:
            sys.exit(f'unknown proof {name}')
        defines, depth = COMMANDS[name[len('command-'):]]
        verdict = lemma(out, 'command_run', defines.split(), 'bmc', depth, 'abc bmc3',
                        ['product', 'acc_a', 'acc_b'], True)
    elif name.startswith('idle-'):
        if name[len('idle-'):] not in IDLE_LEMMAS:
            sys.exit(f'unknown proof {name}')
        define, mode, depth, engine = IDLE_LEMMAS[name[len('idle-'):]]
        verdict = lemma(out, 'idle_lemmas', [define], mode, depth, engine, bounded=True)
    elif name in ('solver-held', 'solver-held-bad'):
        verdict = held_step(out, name == 'solver-held')
    elif name in ('solver-rows', 'solver-rows-bad'):
        verdict = rows(out, ['FALSE_CLAIM'] if name.endswith('bad') else [])
    elif name in ('core', 'core-bad'):
        verdict = core(out, ['FALSE_CLAIM'] if name == 'core-bad' else [])
    else:
        sys.exit(f'unknown proof {name}')
    (out / 'verdict.txt').write_text(verdict + '\n')
    print(f'{name}: {verdict}')
    if verdict != args.expect:
        sys.exit(f'{name}: expected {args.expect}')


if __name__ == '__main__':
    main()
