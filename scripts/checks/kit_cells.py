"""The kit's Verilog cell models for the netlist simulations of the own checks."""
import os
import re
from pathlib import Path

FOLDER = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
         "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def model_files():
    files = [FOLDER / name for name in FILES]
    missing = [str(file) for file in files if not file.exists()]
    if missing:
        raise FileNotFoundError(f"kit models missing: {', '.join(missing)}")
    return files


# The kit's models are RVT only, and every flavour has the same function, so the netlist copy names the RVT cell.
# Flops get a wrapper with a 10 ps output delay: in a zero-delay simulation a flop behind a deeper branch of the
# clock tree, or behind a clock gate, would otherwise take the data that its neighbour launched on the same edge.
def prepare(netlist_text):
    """Return the netlist for simulation, the wrapper modules and the flop cells that were wrapped."""
    text = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", netlist_text)
    flops = sorted(set(re.findall(r"^\s*((?:SDF|DFF)\w+_ASAP7_75t_R)\s", text, re.M)))
    kit = "".join(file.read_text() for file in model_files())
    wrappers = []
    for cell in flops:
        match = re.search(rf"module {cell} \(([^)]*)\);(.*?)endmodule", kit, re.S)
        if not match:
            raise LookupError(f"no kit model for {cell}")
        ports = [port.strip() for port in match.group(1).split(",")]
        outputs = set()
        for names in re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M):
            outputs.update(name.strip() for name in names.split(","))
        lines = [f"module check_{cell} ({', '.join(ports)});"]
        for port in ports:
            lines.append(f"  {'output' if port in outputs else 'input'} {port};")
        for port in sorted(outputs):
            lines.append(f"  wire {port}_cell;")
            lines.append(f"  assign #0.01 {port} = {port}_cell;")
        connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in ports)
        lines.append(f"  {cell} model ({connections});")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
    renamed = re.sub(r"^(\s*)((?:SDF|DFF)\w+_ASAP7_75t_R)(\s)", r"\1check_\2\3", text, flags=re.M)
    return renamed, "\n\n".join(wrappers) + "\n", flops
