"""Chain diagnosis and chain map checks on small chains"""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import chain_map  # noqa: E402
from chain_diagnose import CLASSES, diagnose_chain  # noqa: E402
from chain_patterns import expected, flush_cycles, inversion, stimulus  # noqa: E402


def make_chain(inverters, out_inverters=0):
    flops = [{"instance": f"flop_{k}", "cell": "SDFHx1", "x": "0", "y": "0", "inverters": count}
             for k, count in enumerate(inverters)]
    return {"index": 0, "domain": "core_clk", "length": len(flops), "flops": flops, "out": out_inverters}


def invert(bit, count):
    return bit if bit == "X" or count % 2 == 0 else "10"[int(bit)]


def faulty(kind, now, before):
    """The planted cells' behaviour: a stuck value, or a new 1 (0) that gets
    through one cycle late."""
    if kind.startswith("stuck-at"):
        return kind[-1]
    held = "1" if kind == "slow to rise" else "0"
    if now != held or before == now:
        return now
    return "X" if before == "X" else before


def shift(chain, scan_in, faults=()):
    """scan_out strobed before every clock edge, flop by flop, from an
    unknown start. Each fault is (position or 'out', class)."""
    faults = dict(faults)
    last = {site: "X" for site in faults}
    qn = ["X"] * chain["length"]
    observed = []
    for bit in scan_in:
        out = invert(qn[-1], chain["out"])
        if "out" in faults:
            out, last["out"] = faulty(faults["out"], out, last["out"]), out
        observed.append(out)
        feed = [str(bit)] + qn[:-1]
        new = []
        for position, flop in enumerate(chain["flops"]):
            value = invert(feed[position], flop["inverters"])
            if position in faults:
                value, last[position] = faulty(faults[position], value, last[position]), value
            new.append(invert(value, 1))
        qn = new
    return "".join(observed)


def run(chain, fault=None, tester_seed=None):
    segment, cycles = flush_cycles(chain["length"])
    scan_in = stimulus(segment, cycles)
    observe = shift(chain, scan_in, [fault] if fault else [])
    if tester_seed is not None:
        rng = random.Random(tester_seed)
        observe = "".join(rng.choice("01") if bit == "X" else bit for bit in observe)
    return diagnose_chain(chain, scan_in, "".join(expected(chain, scan_in)), observe)


CHAINS = [make_chain([0] * 9), make_chain([2, 0, 0, 1, 0, 0, 3, 0, 1], out_inverters=1)]


@pytest.mark.parametrize("chain", CHAINS)
def test_fault_free_chain_is_clean(chain):
    assert run(chain)["verdict"] == "clean"
    assert run(chain, tester_seed=3)["verdict"] == "clean"


@pytest.mark.parametrize("chain", CHAINS)
@pytest.mark.parametrize("kind", CLASSES)
def test_every_single_fault_is_named_at_its_site(chain, kind):
    for site in list(range(chain["length"])) + ["out"]:
        for seed in (None, 7):
            result = run(chain, (site, kind), seed)
            assert result["verdict"] == "fault", (site, kind)
            assert site in result["candidates"][kind], (site, kind, result["candidates"])
            assert not any(site in positions for other, positions in result["candidates"].items()
                           if other != kind)


def test_stuck_at_span_is_upstream_of_the_fault():
    chain = CHAINS[1]
    result = run(chain, (5, "stuck-at 1"))
    assert max(p for positions in result["candidates"].values() for p in positions if p != "out") == 5


def test_two_faults_in_one_chain_are_unexplained():
    chain = make_chain([0] * 9)
    segment, cycles = flush_cycles(chain["length"])
    scan_in = stimulus(segment, cycles)
    observe = shift(chain, scan_in, [(2, "slow to rise"), (6, "slow to rise")])
    result = diagnose_chain(chain, scan_in, "".join(expected(chain, scan_in)), observe)
    assert result["verdict"] == "unexplained"


def test_parity_counts_every_flop_and_inverter():
    assert inversion(make_chain([0] * 9)) == 1
    assert inversion(CHAINS[1]) == (9 + 7 + 1) % 2


def write_trace(path, lines):
    path.write_text("\n".join(["scan_flops 2", "chain 0 scan_in[0] 1.0 2.0"] + lines) + "\n")


def test_map_check_fails_on_a_break(tmp_path):
    trace = tmp_path / "trace.txt"
    write_trace(trace, ["flop 0 0 a SDFHx1 clk 1 1 0 0", "break 0 1 unconnected"])
    _, traced = chain_map.read_trace(trace)
    problems = chain_map.check(2, traced, {0: ("core_clk", ["a", "b"])})
    assert any("breaks" in problem for problem in problems)


def test_map_check_fails_on_another_order(tmp_path):
    trace = tmp_path / "trace.txt"
    write_trace(trace, ["flop 0 0 a SDFHx1 clk 1 1 0 0", "flop 0 1 b SDFHx1 clk 1 1 0 0",
                        "out 0 scan_out[0] 1 1 1 0"])
    _, traced = chain_map.read_trace(trace)
    assert chain_map.check(2, traced, {0: ("core_clk", ["a", "b"])}) == []
    problems = chain_map.check(2, traced, {0: ("core_clk", ["b", "a"])})
    assert any("position 0" in problem for problem in problems)


def test_map_check_fails_on_a_mixed_clock(tmp_path):
    trace = tmp_path / "trace.txt"
    write_trace(trace, ["flop 0 0 a SDFHx1 clk 1 1 0 0", "flop 0 1 b SDFHx1 pclk 1 1 0 0",
                        "out 0 scan_out[0] 1 1 1 0"])
    _, traced = chain_map.read_trace(trace)
    problems = chain_map.check(2, traced, {0: ("core_clk", ["a", "b"])})
    assert any("clocked from" in problem for problem in problems)
