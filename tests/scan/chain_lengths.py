import argparse


def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"flops": int(words[4]), "lockups": int(words[5]), "elements": []})
            else:
                chains[-1]["elements"].append(words)
    for index, chain in enumerate(chains):
        flops = sum(1 for element in chain["elements"] if element[0] == "flop")
        lockups = sum(1 for element in chain["elements"] if element[0] == "lockup")
        if (flops, lockups) != (chain["flops"], chain["lockups"]):
            raise SystemExit(f"{path}: chain {index} lists {flops} flops and {lockups} lockups against "
                             f"{chain['flops']} and {chain['lockups']}")
    return chains


parser = argparse.ArgumentParser(description="Scan flops on each chain, counted through the partitions")
parser.add_argument("chains", help="chain order of the level")
parser.add_argument("output", help="lengths, one line a chain")
parser.add_argument("--partition", help="chain order of the partition placed in the level")
parser.add_argument("--limit", type=int, help="most scan flops that a chain may hold")
arguments = parser.parse_args()

chains = read_chains(arguments.chains)
partition = read_chains(arguments.partition) if arguments.partition else []

print("chain  own flops  partition flops  total  lockups")
lengths = []
for index, chain in enumerate(chains):
    partition_flops = 0
    lockups = chain["lockups"]
    for element in chain["elements"]:
        if element[0] == "partition":
            if not partition:
                raise SystemExit(f"chain {index} passes through {element[1]}, but no partition order was given")
            partition_flops += partition[int(element[2])]["flops"]
            lockups += partition[int(element[2])]["lockups"]
    lengths.append(chain["flops"] + partition_flops)
    print(f"{index:5}  {chain['flops']:9}  {partition_flops:15}  {lengths[-1]:5}  {lockups:7}")
print(f"longest chain {max(lengths)} flops, shortest {min(lengths)}")

with open(arguments.output, "w") as output:
    output.write("".join(f"{length}\n" for length in lengths))

if arguments.limit is not None:
    over = [index for index, length in enumerate(lengths) if length > arguments.limit]
    if over:
        raise SystemExit(f"FAIL {len(over)} chains hold more than {arguments.limit} flops, the longest {max(lengths)}")
    print(f"PASS every chain holds at most {arguments.limit} flops")
