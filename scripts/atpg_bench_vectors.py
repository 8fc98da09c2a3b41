#!/usr/bin/env python3
# Scan load, port values and expected unload of the first patterns of a pattern set, for tb/atpg_capture_tb.sv

import argparse
import re
import sys
from pathlib import Path


def bits_of(ports, names):
    order = []
    for port in ports:
        if port in names:
            order.append(port)
            continue
        members = sorted((int(match.group(1)), name) for name in names
                         for match in [re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)] if match)
        if not members:
            raise SystemExit(f"atpg_bench_vectors: no port {port} in the pattern set")
        order += [name for _, name in members]
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--inputs", required=True, help="input ports, least significant first")
    parser.add_argument("--outputs", required=True, help="output ports, least significant first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ppi_label = {}
    chains = []
    for line in open(args.model):
        if line.startswith("s "):
            _, net, kind, label = line.split()
            if kind == "ppi":
                ppi_label[int(net)] = label
        elif line.startswith("c "):
            fields = line.split()
            end, out_inverted = fields[3].rsplit(":", 1)
            flops = [(ppi_label[int(item.split(":")[0])], int(item.split(":")[1])) for item in fields[5:]]
            chains.append((fields[2], end, int(out_inverted), flops))

    inputs = []
    primary = []
    outputs = []
    loads = []
    responses = []
    for line in open(args.patterns):
        if line.startswith("i "):
            inputs.append(line.split()[2])
            if line.split()[1] == "pi":
                primary.append(line.split()[2])
        elif line.startswith("o "):
            outputs.append(line.split()[2])
        elif line.startswith("p ") and len(loads) < args.count:
            _, _, load, response = line.split()
            loads.append(load)
            responses.append(response)
    input_index = {name: i for i, name in enumerate(inputs)}
    output_index = {name: i for i, name in enumerate(outputs)}
    port_inputs = bits_of(args.inputs.split(), primary)
    port_outputs = bits_of(args.outputs.split(), outputs)
    length = max(len(flops) for _, _, _, flops in chains)
    if any(len(flops) != length for _, _, _, flops in chains):
        raise SystemExit("atpg_bench_vectors: the bench takes chains of one length")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    load_lines, unload_lines, input_lines, output_lines = [], [], [], []
    for load, response in zip(loads, responses):
        # A shift makes each flop's output the inverse of its scan input, with the inverters between them.
        shift_in = []
        shift_out = []
        for scan_in, scan_out, out_inverted, flops in chains:
            stream = [0] * length
            parity = 0
            for position, (name, inverted) in enumerate(flops):
                parity ^= 1 ^ inverted
                stream[length - 1 - position] = int(load[input_index[name]]) ^ parity
            shift_in.append(stream)
            unload = []
            parity = out_inverted
            for position in reversed(range(length)):
                name, inverted = flops[position]
                value = response[output_index[name]]
                unload.append("x" if value == "X" else str(int(value) ^ parity))
                parity ^= 1 ^ inverted
            shift_out.append(unload)
        for cycle in range(length):
            load_lines.append("".join(str(shift_in[c][cycle]) for c in reversed(range(len(chains)))))
            unload_lines.append("".join(shift_out[c][cycle] for c in reversed(range(len(chains)))))
        input_lines.append("".join(load[input_index[name]] for name in reversed(port_inputs)))
        output_lines.append("".join(response[output_index[name]].lower() for name in reversed(port_outputs)))
    (out / "load.mem").write_text("\n".join(load_lines) + "\n")
    (out / "unload.mem").write_text("\n".join(unload_lines) + "\n")
    (out / "inputs.mem").write_text("\n".join(input_lines) + "\n")
    (out / "outputs.mem").write_text("\n".join(output_lines) + "\n")
    (out / "sizes.mem").write_text(f"{len(loads):08x}\n{length:08x}\n{len(port_inputs):08x}\n{len(port_outputs):08x}\n")
    print(f"atpg_bench_vectors: {len(loads)} patterns, {len(chains)} chains of {length}, "
          f"{len(port_inputs)} inputs, {len(port_outputs)} outputs")


if __name__ == "__main__":
    sys.exit(main())
