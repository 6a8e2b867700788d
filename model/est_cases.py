# ----------------------------------------------------------------------------
# est_cases.py : estimator test cases, register and figure checks
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import numpy as np

from model import caseio, check, fixed, host, measure, scenario as sc

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

BRANCH_PLANS = [
    ["im3", "im5"],
    ["im5", "im3"],
    ["im3im5", "three_nco"],
    ["three_nco", "im3im5"],
]

START = (1400, 1400, 1700, 1700)        # branch start, as in the short CI case
SILENT_FROM = 1300                      # est_silent: branch 0 receive is zero from here
PATH_STEP_AT = 2800                     # est_path: branch 2 path change
PATH_STEP = 8 + 3                       # one sample and 3/8 longer (245.76 MS/s samples)
PATH_SEED = 208                         # est_path: the single-lag phase missed the recovery figure here
PATH_SEED_SHORT = 202                   # est_path_202
FRAME_AT = 100                          # estimate that gives a branch its starting frame


def short_sources():
    """The short CI case's PIM sources."""
    return [sc.PimSource(seed=200 + b, delay=8 * (60 + 23 * b) + (1 + 3 * b) % 8) for b in range(4)]


def est_base(samples):
    return four_branches("est_base", samples, short_sources())


def est_silent(samples):
    return four_branches("est_silent", samples, short_sources(), silent={0: SILENT_FROM})


def est_ends(samples):
    """Branch 0 with its correlation peak at delay 2, branch 2 with its peak at delay DEPTH - 6."""
    sources = short_sources()
    sources[0] = sc.PimSource(seed=200, delay=8 * 7 + 2)
    sources[2] = sc.PimSource(seed=202, delay=8 * (fixed.DEPTH - 1) + 5)
    return four_branches("est_ends", samples, sources)


def est_path(samples, seed=202, lms_mu=sc.LMS_MU, **source):
    """Branch 2 starts in the estimator's frame, so a later estimate keeps its coefficients valid.

    source overrides fields of branch 2's PIM source (noise or drift taken out for comparisons).
    """
    sources = short_sources()
    sources[2] = sc.PimSource(seed=seed, delay=sources[2].delay, delay_step_at=PATH_STEP_AT,
                              delay_step=PATH_STEP, **source)
    return four_branches("est_path", samples, sources, fit_stop={2: PATH_STEP_AT}, frame=(2,),
                         lms_mu=lms_mu)


SCENARIOS = {
    "est_base": est_base,
    "est_silent": est_silent,
    "est_ends": est_ends,
    "est_path": lambda samples: est_path(samples, PATH_SEED),
    "est_path_202": lambda samples: est_path(samples, PATH_SEED_SHORT),
}


def four_branches(name, samples, sources, silent=None, fit_stop=None, frame=(), lms_mu=sc.LMS_MU):
    """Four branches with the short CI case's plans, coefficients fitted before any change.

    silent: {branch: index} from which the branch's receive samples are zero.
    fit_stop: {branch: index} up to which the starting coefficients are fitted.
    frame: branches that start with the delay and offsets of an estimate on their first path.
    """
    silent = silent or {}
    fit_stop = dict(fit_stop or {})
    fit_stop.update({b: index for b, index in silent.items() if b not in fit_stop})
    plans = [[sc.PLANS[p] for p in names] for names in BRANCH_PLANS]
    scenario = sc.build(name, samples, plans, sources)
    delays = [max(sc.nominal_delay(sources[b]) - 3, 0) for b in range(4)]
    offsets = [((0x9E37 * (b + 1)) % fixed.PHASE_MOD, (0x7F4A * (b + 3)) % fixed.PHASE_MOD)
               for b in range(4)]
    for b in frame:
        delays[b], offsets[b] = estimator_frame(scenario, b, delays[b])

    # coefficients on the receive samples as recorded, then the silent tails
    fits = []
    for b in range(4):
        stop = fit_stop.get(b)
        fits.append([sc.fit_coefficients(scenario, b, p, delays[b], offsets[b], stop=stop) for p in range(2)])
    for b, index in silent.items():
        scenario.signals[b].rx[index:] = 0

    config = sc.HostProgram()
    config.comment("identity")
    config.read(host.REG_ID, 0x50494D31)
    config.comment("LMS step size, constant and global enable")
    config.command(64, host.LMS_MU, 0, data0=lms_mu, relative=True, seq=250)
    config.command(64, host.LMS_C, 0, data0=sc.LMS_C, relative=True, seq=251)
    config.command(64, host.LMS_CTRL, 0, data0=1, relative=True, seq=252)
    config.comment("plan tables")
    for b in range(4):
        for number in range(len(plans[b])):
            for t, word in enumerate(sc.branch_plan_words(scenario, b, number)):
                config.write(host.plan_table_address(b, number, t), word)
    config.comment("shadow sets with plan 0 coefficients, bank of plan 1")
    for b in range(4):
        config.coefficients(lambda t, k, imag, b=b: host.shadow_address(b, t, k, imag), fits[b][0])
        config.coefficients(lambda t, k, imag, b=b: host.bank_address(b, 1, t, k, imag), fits[b][1])

    start = sc.HostProgram()
    start.comment("start every branch: plan 0, delay, offsets, shadow set, out of bypass, LMS on")
    for pair in ((0, 1), (2, 3)):
        for b in pair:
            start.command(START[b], host.PLAN_SELECT, b, 0)
            start.command(START[b], host.DELAY, b, data0=delays[b])
            start.command(START[b], host.PHASE, b, data0=offsets[b][0], data1=offsets[b][1])
        for b in pair:
            start.command(START[b] + 4, host.COMMIT, b)
        for b in pair:
            start.command(START[b] + 8, host.BYPASS, b, data0=0)
            last = start.command(START[b] + 8, host.LMS_EN, b, data0=1)
        start.wait_applied(last)

    scenario.notes.update({"config": config, "start": start, "delays": delays, "offsets": offsets})
    return scenario


def estimator_frame(scenario, branch, delay, at=FRAME_AT):
    """Delay and offsets that an estimate at `at` gives plan 0 of a branch."""
    setup = fixed.Setup()
    for number in range(len(scenario.plans[branch])):
        for t, word in enumerate(sc.branch_plan_words(scenario, branch, number)):
            setup.write(0, host.plan_table_address(branch, number, t), word)
    setup.command(16, host.PLAN_SELECT, branch, 0)
    setup.command(16, host.DELAY, branch, data0=delay)
    setup.command(at, host.ESTIMATE, branch, data0=delay + 3)
    stop = at + fixed.EST_LATENCY + 1
    stimulus = scenario.stimulus()
    _, models = fixed.run(fixed.Stimulus(stimulus.tx[:stop], stimulus.rx[:stop]), setup, branches=[branch])
    entry = models[branch].est_log[0]
    if entry["outcome"] != fixed.EST_APPLIED:
        raise ValueError("%s: no lock on branch %d for its starting frame" % (scenario.name, branch))
    delay, offset3, offset5 = entry["applied"]
    return delay, (offset3, offset5)


def write_case(scenario, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    stimulus = scenario.stimulus()
    samples = len(stimulus.rx)
    caseio.write_words(os.path.join(out_dir, "tx.hex"), fixed.iq_to_word(stimulus.tx).reshape(samples, 8))
    caseio.write_words(os.path.join(out_dir, "rx.hex"), fixed.iq_to_word(stimulus.rx))
    for part in ("config", "start"):
        with open(os.path.join(out_dir, part + ".script"), "w") as handle:
            handle.write(scenario.notes[part].text())


def script_setup(scenario, script_path, commands=()):
    """Model setup of a case with a test script, for runs without the testbench.

    The configuration's writes are taken at index 0 and its relative commands 64 samples later,
    before any branch starts. commands adds (index, kind, branch, data0, data1) after the script's.
    """
    texts = [scenario.notes["config"].text(), scenario.notes["start"].text()]
    with open(script_path) as handle:
        texts.append(handle.read())
    setup = fixed.Setup()
    for text in texts:
        for line in host.parse_script(text):
            if line.op == "W":
                if host.decode_address(line.addr)[0] == "global" and line.addr != host.REG_EST_LAMBDA:
                    raise ValueError("%s line %d: write %04x has no model setup" % (script_path, line.number,
                                                                                  line.addr))
                setup.write(0, line.addr, line.data)
            elif line.op == "C":
                setup.command(64 + line.index if line.relative else line.index, line.kind, line.branch,
                              line.plan, line.data0, line.data1, line.seq)
    for index, kind, branch, data0, data1 in commands:
        setup.command(index, kind, branch, data0=data0, data1=data1)
    setup.commands.sort(key=lambda c: c.index)
    return setup


# ----------------------------------------------------------------------------
# Model run of a testbench output folder
# ----------------------------------------------------------------------------

def model_runs(case_dir, out_dir):
    """The model runs that model.check accepts, as (residual, branches), the first the one it compares."""
    tx, rx = check.load_stimulus(case_dir)
    indices, words = caseio.read_residual(os.path.join(out_dir, "residual.txt"))
    present = caseio.read_presence(os.path.join(out_dir, "presence.txt"))
    cmdlog = caseio.read_cmdlog(os.path.join(out_dir, "cmdlog.txt"))
    writes, issued = check.script_actions(os.path.join(out_dir, "run.script"),
                                          os.path.join(out_dir, "script.log"))
    length = int(indices.max()) + 1
    commands, problems = check.match_commands(issued, cmdlog, length - 1)
    if problems:
        raise check.CheckError("command log: " + problems[0])
    tx_run = np.zeros((length, 4, 2, 2), dtype=np.int64)
    rx_run = np.zeros((length, 4, 2), dtype=np.int64)
    count = min(length, len(tx))
    tx_run[:count] = tx[:count]
    rx_run[:count] = rx[:count]
    stimulus = fixed.Stimulus(tx_run, rx_run, present[:length])
    return [(residual, branches) for _, residual, branches, _ in
            check.lambda_orders(stimulus, writes, commands, indices, words)]


def model_run(case_dir, out_dir):
    return model_runs(case_dir, out_dir)[0]


# ----------------------------------------------------------------------------
# Estimator and branch registers from the model
# ----------------------------------------------------------------------------

REG_EST_STATUS = 0x0025
BRANCH_REGS = {0x0: "DELAY", 0x1: "PHASE_IM3", 0x2: "PHASE_IM5", 0x3: "PLAN",
               0x4: "EST_BRANCH", 0x5: "EST_GRANT", 0x6: "EST_END", 0x7: "EST_LAG"}
READ_MARGIN = 8          # samples before a read's reply in which its value must not change


def _jobs(estimator):
    """Every request that was accepted, with the indices of its grant and end (None if not reached)."""
    jobs = []
    for entry in estimator.log:
        if entry["outcome"] == "dropped":
            continue
        jobs.append({"branch": entry["branch"], "source": entry["source"], "raised": entry["raised"],
                     "grant": entry["grant"], "end": entry["result_index"], "outcome": entry["outcome"],
                     "k": entry.get("k", 0)})
    if estimator.running is not None:
        job = estimator.running
        jobs.append({"branch": job["branch"], "source": job["item"]["source"], "raised": job["item"]["raised"],
                     "grant": job["grant"], "end": None, "outcome": None, "k": 0})
    for branch, item in estimator.pending.items():
        jobs.append({"branch": branch, "source": item["source"], "raised": item["raised"],
                     "grant": None, "end": None, "outcome": None, "k": 0})
    return jobs


def _before(value, n):
    return value is not None and value <= n


def estimator_registers(estimator, branches, n):
    """Register values after every event of index n, as {address: value}."""
    jobs = _jobs(estimator)
    dropped = [e for e in estimator.log if e["outcome"] == "dropped"]
    values = {}
    busy, running_branch, pending_bits, grants = 0, 0, 0, 0
    for b in range(4):
        own = [j for j in jobs if j["branch"] == b]
        ended = sorted((j for j in own if _before(j["end"], n)), key=lambda j: j["end"])
        granted = sorted((j for j in own if _before(j["grant"], n)), key=lambda j: j["grant"])
        pending = any(j["raised"] <= n and not _before(j["grant"], n) for j in own)
        running = any(_before(j["grant"], n) and not _before(j["end"], n) for j in own)
        force = any(j["source"] == fixed.EST_HOST and j["raised"] <= n and not _before(j["end"], n)
                    for j in own)
        retry = False
        if ended and ended[-1]["outcome"] == fixed.EST_NO_LOCK:
            end = ended[-1]["end"]
            later = [j for j in own if end < j["raised"] <= n]
            retry = n < end + estimator.options.est_retry and not later
        last = ended[-1] if ended else None
        outcome = last["outcome"] if last else 0
        word = (int(pending) | int(running) << 1 | int(retry) << 2 | int(force) << 3 | outcome << 4
                | (last["source"] if last else 0) << 8
                | (sum(1 for e in dropped if e["branch"] == b and e["raised"] <= n) % 64) << 10
                | (len(ended) % 65536) << 16)
        lag = last["k"] if last and outcome in (fixed.EST_APPLIED, fixed.EST_NO_LOCK) else 0
        base = host.BRANCH_BASE + host.BRANCH_STRIDE * b
        values[base + 0x4] = word
        values[base + 0x5] = granted[-1]["grant"] if granted else 0
        values[base + 0x6] = last["end"] if last else 0
        values[base + 0x7] = lag & 0xFFFFFFFF

        delay, offsets, plan = 0, (0, 0), 0
        for index, d, o, p in branches[b].history:
            if index <= n:
                delay, offsets, plan = d, o, p
        values[base + 0x0] = delay
        values[base + 0x1] = offsets[0]
        values[base + 0x2] = offsets[1]
        values[base + 0x3] = plan

        if running:
            busy, running_branch = 1, b
        pending_bits |= int(pending) << b
        grants += len(granted)
    values[REG_EST_STATUS] = busy | running_branch << 1 | pending_bits << 4 | (grants % 65536) << 16
    return values


READ_LINE = re.compile(r"^(\d+) R ([0-9a-fA-F]+) [0-9a-fA-F]+(?: [0-9a-fA-F]+)? -> ([0-9a-f]{8}) status (\d+)$")


def check_registers(case_dir, out_dir, report=print):
    """Every read of an estimator or branch state register against the model.

    Where the residual leaves the order of an EST_LAMBDA write and a grant open, the reads are
    checked against each order that the residual allows, and the first that they match is kept.
    """
    runs = model_runs(case_dir, out_dir)
    for number, (_, branches) in enumerate(runs):
        lines = []
        ok = _check_register_reads(branches, out_dir, lines.append)
        if ok or number == len(runs) - 1:
            if len(runs) > 1:
                report("order %d of the %d that the residual allows" % (number + 1, len(runs)))
            for text in lines:
                report(text)
            return ok
    return False


def _check_register_reads(branches, out_dir, report):
    estimator = branches[0].estimator
    checked, failures = 0, 0
    with open(os.path.join(out_dir, "host.log")) as handle:
        lines = handle.read().splitlines()
    for text in lines:
        match = READ_LINE.match(text)
        if not match:
            continue
        index, addr, value, status = int(match[1]), int(match[2], 16), int(match[3], 16), int(match[4])
        branch_reg = host.BRANCH_BASE <= addr < host.BRANCH_BASE + 4 * host.BRANCH_STRIDE \
            and (addr - host.BRANCH_BASE) % host.BRANCH_STRIDE in BRANCH_REGS
        if addr != REG_EST_STATUS and not branch_reg:
            continue
        expected = estimator_registers(estimator, branches, index)[addr]
        earlier = estimator_registers(estimator, branches, index - READ_MARGIN)[addr]
        mask = 0xFFFFFFFF
        if addr == REG_EST_STATUS and not expected & 1:
            mask = 0xFFFFFFF9          # the running branch field is defined only while busy
        checked += 1
        name = "EST_STATUS" if addr == REG_EST_STATUS else \
            "%s[%d]" % (BRANCH_REGS[(addr - host.BRANCH_BASE) % host.BRANCH_STRIDE],
                        (addr - host.BRANCH_BASE) // host.BRANCH_STRIDE)
        if (expected ^ earlier) & mask:
            failures += 1
            report("ambiguous: %s read at index %d changes within %d samples before it (%08x, %08x)"
                   % (name, index, READ_MARGIN, earlier, expected))
        elif status != 0 or (value ^ expected) & mask:
            failures += 1
            report("register: %s read at index %d gave %08x status %d, model %08x"
                   % (name, index, value, status, expected))
    for entry in estimator.log:
        if entry["outcome"] != "dropped":
            report("estimate: branch %d source %d raised %d granted %d ended %d outcome %d lag %d"
                   % (entry["branch"], entry["source"], entry["raised"], entry["grant"],
                      entry["result_index"], entry["outcome"], entry.get("k", 0)))
    if checked == 0:
        report("no estimator or branch register read in host.log")
    ok = failures == 0 and checked > 0
    report("%s: %d register reads checked against the model, %d failed" % ("PASS" if ok else "FAIL",
                                                                            checked, failures))
    return ok


# ----------------------------------------------------------------------------
# Suppression around the path change
# ----------------------------------------------------------------------------

SEGMENT = 256
RECOVERY_HEADER = ["Item", "Span", "Suppression"]


def recovery_figures(spec_path):
    """The specification's path-change figures: {"before": dB, "after": dB, "span": (first, last)}.

    The span of the after figure is counted from the result index R, both ends included.
    """
    with open(spec_path) as handle:
        lines = handle.read().splitlines()
    rows = None
    rule = re.compile(r"=+( +=+)+")
    for number, line in enumerate(lines[:-2]):
        if rule.fullmatch(line.strip()) and re.split(r"\s{2,}", lines[number + 1].strip()) == RECOVERY_HEADER:
            rows = []
            for text in lines[number + 3:]:
                if rule.fullmatch(text.strip()):
                    break
                rows.append(re.split(r"\s{2,}", text.strip()))
            break
    if rows is None:
        raise ValueError("%s: no table headed %s" % (spec_path, ", ".join(RECOVERY_HEADER)))
    figures = {}
    for row in rows:
        if len(row) != 3:
            raise ValueError("%s: recovery row %r has %d cells" % (spec_path, " ".join(row), len(row)))
        value = re.fullmatch(r"(\d+(?:\.\d+)?) dB", row[2])
        if not value:
            raise ValueError("%s: recovery figure %r is not in dB" % (spec_path, row[2]))
        if row[0] == "Before the change":
            figures["before"] = float(value[1])
        elif row[0] == "After the result":
            span = re.fullmatch(r"R \+ ([\d,]+) to R \+ ([\d,]+)", row[1])
            if not span:
                raise ValueError("%s: recovery span %r is not 'R + a to R + b'" % (spec_path, row[1]))
            figures["after"] = float(value[1])
            figures["span"] = (int(span[1].replace(",", "")), int(span[2].replace(",", "")))
    missing = [name for name in ("before", "after") if name not in figures]
    if missing:
        raise ValueError("%s: recovery table lacks %s" % (spec_path, ", ".join(missing)))
    return figures


def suppression_over(scenario, residual, branch, start, stop):
    signal = scenario.signals[branch]
    before = measure.band_power(signal.pim[start:stop], segment=SEGMENT)
    after = measure.band_power(measure.residual_pim(residual[start:stop, branch], signal.noise[start:stop]),
                               segment=SEGMENT)
    return 10 * np.log10(before / after)


def path_check(case_dir, out_dir, branch, spans, spec_path, scenario_name="est_path", report=print):
    """The run's suppression before the change and after the estimate's result against the specification.

    spans names the case's spans, "before" among them. The span after the result is the
    specification's, counted from the result index of the branch's last applied estimate. Returns
    whether both figures are met and a line that gives them.
    """
    if "before" not in spans:
        raise ValueError("the spans need one named before")
    wanted = recovery_figures(spec_path)
    with open(os.path.join(case_dir, "rx.hex")) as handle:
        samples = sum(1 for line in handle if line.strip())
    scenario = SCENARIOS[scenario_name](samples)
    _, rx = check.load_stimulus(case_dir)
    if not np.array_equal(rx, scenario.stimulus().rx):
        raise check.CheckError("%s: receive samples are not those of scenario %s" % (case_dir, scenario_name))
    residual, branches = model_run(case_dir, out_dir)
    applied = [e for e in branches[branch].est_log if e["outcome"] == fixed.EST_APPLIED]
    if not applied:
        raise check.CheckError("branch %d has no applied estimate" % branch)
    result = applied[-1]["result_index"]
    spans = dict(spans)
    spans["after the result"] = (result + wanted["span"][0], result + wanted["span"][1] + 1)

    figures = {}
    for name, (start, stop) in spans.items():
        if stop > len(residual):
            raise check.CheckError("span %s ends at %d, the run at %d" % (name, stop, len(residual)))
        figures[name] = suppression_over(scenario, residual, branch, start, stop)
        report("branch %d %s (%d to %d): suppression %.1f dB" % (branch, name, start, stop - 1, figures[name]))

    verdicts = []
    for name, key in (("after the result", "after"), ("before", "before")):
        verdicts.append((figures[name] >= wanted[key],
                         "%s %.1f dB against the specification's %.1f dB (%+.1f dB)"
                         % (name, figures[name], wanted[key], figures[name] - wanted[key])))
    return all(met for met, _ in verdicts), ", ".join(text for _, text in verdicts)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def _spans(text):
    spans = {}
    for item in text.split(","):
        name, rest = item.split("=")
        start, stop = rest.split(":")
        spans[name] = (int(start), int(stop))
    return spans


def main(argv=None):
    parser = argparse.ArgumentParser(description="estimator test cases and their checks")
    commands = parser.add_subparsers(dest="command", required=True)
    case = commands.add_parser("case", help="write tx.hex, rx.hex, config.script and start.script")
    case.add_argument("--scenario", required=True, choices=sorted(SCENARIOS))
    case.add_argument("--samples", type=int, required=True)
    case.add_argument("--out", required=True)
    regs = commands.add_parser("registers", help="check estimator and branch register reads")
    regs.add_argument("case_dir")
    regs.add_argument("out_dir")
    figure = commands.add_parser("path", help="suppression of the path-change branch against the specification")
    figure.add_argument("case_dir")
    figure.add_argument("out_dir")
    figure.add_argument("--branch", type=int, default=2)
    figure.add_argument("--spans", required=True, help="name=start:stop,..., one of them named before")
    figure.add_argument("--spec", default="doc/specification.rst")
    figure.add_argument("--scenario", default="est_path", choices=sorted(SCENARIOS))
    args = parser.parse_args(argv)

    try:
        if args.command == "case":
            if args.samples < 4096:
                parser.error("a case needs at least 4096 samples")
            write_case(SCENARIOS[args.scenario](args.samples), args.out)
            print("%s: %d samples written to %s" % (args.scenario, args.samples, args.out))
            return 0
        if args.command == "registers":
            return 0 if check_registers(args.case_dir, args.out_dir) else 1
        ok, summary = path_check(args.case_dir, args.out_dir, args.branch, _spans(args.spans), args.spec,
                                 args.scenario)
        print("%s: %s" % ("PASS" if ok else "FAIL", summary))
        return 0 if ok else 1
    except (check.CheckError, caseio.CaseError, host.ScriptError, KeyError, ValueError, OSError) as error:
        print("FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
