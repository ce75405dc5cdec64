import argparse
import re
import sys

SHOWN = 8


def read_cone(path):
    starts = {}
    nodes = {}
    with open(path) as lines:
        for line in lines:
            words = line.split(" ", 3)
            if words[0] == "start":
                starts[words[2].strip()] = int(words[1])
                continue
            net, kind = int(words[0]), words[1]
            if kind == "port":
                nodes[net] = (kind, words[3].strip(), [])
                continue
            name = words[2]
            inputs = [int(x) for x in words[3].split(",") if x.strip()] if len(words) > 3 else []
            nodes[net] = (kind, name.replace("\\", ""), inputs)
    return starts, nodes


def read_values(path):
    values = {}
    pattern = re.compile(r"^trace (\S+) (\d+)$")
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line.strip())
            if match:
                values[int(match.group(2))] = match.group(1).lower()
    return values


def components(graph):
    """Strongly connected parts of the graph, found without recursion."""
    index, low, on_stack, stack, result = {}, {}, set(), [], []
    counter = 0
    for root in graph:
        if root in index:
            continue
        work = [(root, iter(graph[root]))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in index:
                    index[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(graph[child])))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                part = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    part.append(member)
                    if member == node:
                        break
                result.append(part)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cone")
    parser.add_argument("log")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    starts, nodes = read_cone(args.cone)
    values = read_values(args.log)
    if not values:
        print("x sources: FAIL, no traced values in the log")
        return 1

    def unknown(net):
        return net in values and any(bit in "xz" for bit in values[net])

    for port in args.ports:
        bits = [net for name, net in starts.items() if name == port or name.startswith(port + "[")]
        if not bits:
            print(f"x sources: {port} is not in the traced cone")
            continue
        queue = [net for net in bits if unknown(net)]
        if not queue:
            continue

        # unknown part of the cone
        graph = {}
        while queue:
            net = queue.pop()
            if net in graph:
                continue
            kind, name, inputs = nodes.get(net, ("unknown", "?", []))
            graph[net] = [i for i in inputs if unknown(i)]
            queue.extend(graph[net])

        # The unknown value starts in the parts that take no unknown input from outside themselves:
        # loops of several flops, flops that hold their own value, and cells whose inputs are all known.
        def flop_names(part):
            return sorted({nodes[n][1] for n in part if nodes.get(n, ("",))[0] == "flop"})

        loops, holding, sources = [], [], []
        for part in components(graph):
            members = set(part)
            if any(child not in members for net in part for child in graph[net]):
                continue
            names = flop_names(part)
            if len(names) > 1:
                loops.append(names)
            elif len(part) > 1 or part[0] in graph[part[0]]:
                holding.extend(names)
            else:
                sources.append(nodes.get(part[0], ("?", f"net {part[0]}"))[1])

        flops = flop_names(graph)
        print(f"x sources: {port}: {len(flops)} unknown flops above it")
        for names in sorted(loops, key=len, reverse=True):
            print(f"  loop of {len(names)} flops: {', '.join(names[:SHOWN])}{' ...' if len(names) > SHOWN else ''}")
        if holding:
            print(f"  {len(holding)} flops holding their own value: {', '.join(sorted(holding)[:SHOWN])}"
                  f"{' ...' if len(holding) > SHOWN else ''}")
        if sources:
            print(f"  {len(sources)} unknown with known inputs: {', '.join(sorted(sources)[:SHOWN])}"
                  f"{' ...' if len(sources) > SHOWN else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
