import argparse
import os
import re
import sys

CHAIN_LIMIT = 500
DOMAINS = {"ck_core", "hclk", "ts_clk"}

# First flop of a two-flop synchronizer (qfe_sync2) or reset synchronizer (qfe_reset_sync).
FIRST_STAGE = re.compile(r"\.stage1\$")


def read_chains(path):
    chains = {}
    records = {"broken": [], "gate": [], "enable": [], "total": None}
    current = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "chain" and len(words) == 5:
                current = {"length": int(words[2]), "inversions": int(words[3]),
                           "domains": words[4].split(","), "flops": [], "repeaters": 0}
                chains[int(words[1])] = current
            elif kind == "flop" and len(words) == 6 and current is not None:
                current["flops"].append({"position": int(words[2]), "domain": words[3], "name": words[5]})
            elif kind in ("buffer", "inverter") and len(words) == 4 and current is not None:
                current["repeaters"] += 1
            elif kind == "broken":
                records["broken"].append(" ".join(words[1:]))
            elif kind == "gate" and len(words) == 6:
                records["gate"].append(words[1:])
            elif kind == "enable" and len(words) == 5:
                records["enable"].append(words[1:])
            elif kind == "total" and len(words) == 9:
                records["total"] = {words[i + 1]: int(words[i]) for i in range(1, 9, 2)}
            else:
                raise SystemExit(f"FAIL: {path}:{number}: unparsed line: {line.rstrip()}")
    return chains, records


def read_stitch_log(path):
    pattern = re.compile(r"^scan: chain (\d+) (\S+) (\d+) flops$")
    stitched = {}
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line.strip())
            if match:
                stitched[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return stitched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("--stitch-log")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    chains, records = read_chains(args.chains)
    failures = []

    def judge(ok, text):
        print(("pass: " if ok else "FAIL: ") + text)
        if not ok:
            failures.append(text)

    # TRACE
    total = records["total"]
    judge(total is not None, "chain list complete")
    if total is None:
        return 1
    for text in records["broken"]:
        judge(False, f"chain {text}")
    judge(len(chains) + len(records["broken"]) == total["chains"] and total["chains"] > 0,
          f"{total['chains']} scan ports traced")
    judge(total["scan_flops"] == total["chained"],
          f"{total['chained']} of {total['scan_flops']} scan flops on a chain")

    # LENGTH AND DOMAIN
    for port, chain in sorted(chains.items()):
        flops = chain["flops"]
        positions = [flop["position"] for flop in flops]
        if positions != list(range(chain["length"])):
            judge(False, f"chain {port}: flop list does not match its length")
        if not 0 < chain["length"] <= CHAIN_LIMIT:
            judge(False, f"chain {port}: {chain['length']} flops, limit {CHAIN_LIMIT}")
        if len(chain["domains"]) != 1 or chain["domains"][0] not in DOMAINS:
            judge(False, f"chain {port}: domains {','.join(chain['domains'])}")
    lengths = [chain["length"] for chain in chains.values()]
    judge(all(0 < length <= CHAIN_LIMIT for length in lengths),
          f"chain lengths {min(lengths, default=0)} to {max(lengths, default=0)}, limit {CHAIN_LIMIT}")
    judge(all(len(c["domains"]) == 1 and c["domains"][0] in DOMAINS for c in chains.values()),
          "every chain in one functional clock domain")

    # SYNCHRONIZERS
    first_stages = sum(1 for c in chains.values() for flop in c["flops"] if FIRST_STAGE.search(flop["name"]))
    judge(first_stages > 0, f"{first_stages} synchronizer first stages found on the chains")
    for port, chain in sorted(chains.items()):
        if chain["flops"] and FIRST_STAGE.search(chain["flops"][-1]["name"]):
            judge(False, f"chain {port} ends on synchronizer stage {chain['flops'][-1]['name']}")
    judge(not any(c["flops"] and FIRST_STAGE.search(c["flops"][-1]["name"]) for c in chains.values()),
          "no chain ends on a synchronizer's first stage")

    # SCAN ENABLES
    for domain, source, inversions, name in records["enable"][:10]:
        judge(False, f"scan flop {name} ({domain}) takes SE from {source} through {inversions} inversions")
    judge(not records["enable"], f"{total['scan_flops'] - total['off_enable']} scan flops take SE from scan_en")
    functional_gates = 0
    for domain, source, inversions, master, name in records["gate"]:
        if domain in DOMAINS:
            functional_gates += 1
            judge(source == "scan_en" and int(inversions) % 2 == 0,
                  f"clock gate {name} ({domain}) takes SE from {source}")
        else:
            judge(domain in ("raw_ck_a", "raw_ck_b"), f"clock gate {name} on {domain}, ahead of the core clock mux")
    print(f"note: {functional_gates} clock gates on functional clocks, {len(records['gate'])} in all")

    # STITCH LOG
    if args.stitch_log and not os.path.exists(args.stitch_log):
        judge(False, f"stitch log {args.stitch_log} missing")
    elif args.stitch_log:
        stitched = read_stitch_log(args.stitch_log)
        judge(len(stitched) == total["chains"], f"stitch log lists {len(stitched)} chains")
        mismatched = [port for port, chain in chains.items()
                      if stitched.get(port) != (chain["domains"][0], chain["length"])]
        for port in mismatched[:10]:
            chain = chains[port]
            judge(False, f"chain {port}: {chain['domains'][0]} {chain['length']} flops in the database, "
                         f"{stitched.get(port)} in the stitch log")
        judge(not mismatched, "chain domains and lengths agree with the stitch log")

    with open(args.table, "w") as table:
        for port, chain in sorted(chains.items()):
            table.write(f"{port} {chain['length']} {chain['inversions']}\n")

    repeaters = sum(c["repeaters"] for c in chains.values())
    print(f"chains: {len(chains)} chains, {sum(lengths)} flops, longest {max(lengths, default=0)}, "
          f"{repeaters} repeaters")
    print(f"failures: {len(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
