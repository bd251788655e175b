"""Testbenches for the netlist simulations of one level, and the simulator run that they share."""

import os
import re
import shlex
import subprocess
import time
from pathlib import Path

CLOCK = re.compile(r"_clk$")
RESET = re.compile(r"_rst_n$")
STRAP = re.compile(r"^(seg_id|router_id)$")

# Idle inputs: the neighbours are up, every consumer is ready, nothing is valid and no
# credit returns. Payload that no valid qualifies is left unknown.
HANDSHAKE = re.compile(r"(valid|ready|credit|_up)$")
IDLE_HIGH = re.compile(r"(_tx_up|_bready|_rready|_cmd_ready|_wdata_ready)$")


def width(module, port):
    if port not in module.ranges:
        return 1
    high, low = module.ranges[port]
    return abs(high - low) + 1


def connection_list(connections):
    return ",\n".join(f"    .{port}({signal})" for port, signal in connections)


def shift_bench(module, chains, cycles):
    """Every clock pin on one 10 ns clock, scan_en high, resets released, other inputs low."""
    connections = []
    for port in module.ports:
        if port in ("scan_in", "scan_out"):
            connections.append((port, port))
        elif module.directions[port] == "output":
            connections.append((port, ""))
        elif CLOCK.search(port):
            connections.append((port, "clock"))
        elif RESET.search(port) or port == "scan_en":
            connections.append((port, "1'b1"))
        else:
            connections.append((port, f"{width(module, port)}'d0"))
    return f"""`timescale 1ns/1ps

module scan_shift_tb;

  logic clock = 1'b0;
  logic [{chains - 1}:0] pattern [{cycles}];
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  integer trace;

  always #5 clock = ~clock;

  {module.name} dut (
{connection_list(connections)}
  );

  // Each line holds the scan_in set at a falling edge and the scan_out seen just before it
  initial begin
    $readmemb("pattern.mem", pattern);
    trace = $fopen("shift.trace", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      scan_in = pattern[cycle];
      $fwrite(trace, "%0d %b %b\\n", cycle, scan_in, scan_out);
    end
    $fwrite(trace, "end\\n");
    $fclose(trace);
    $finish;
  end

endmodule
"""


def reset_bench(module, periods, reset_cycles, window_cycles, straps):
    """Clocks at their functional periods, every reset low for reset_cycles of its clock, inputs idle."""
    clocks = [port for port in module.ports if CLOCK.search(port) and module.directions[port] == "input"]
    resets = [port for port in module.ports if RESET.search(port) and module.directions[port] == "input"]
    outputs = [port for port in module.ports if module.directions[port] == "output"]
    connections = []
    for port in module.ports:
        if module.directions[port] == "output":
            connections.append((port, port))
        elif port in clocks or port in resets:
            connections.append((port, port))
        elif STRAP.match(port):
            connections.append((port, f"{width(module, port)}'d{straps[port]}"))
        elif IDLE_HIGH.search(port):
            connections.append((port, f"{width(module, port)}'d1"))
        elif HANDSHAKE.search(port) or port == "scan_en":
            connections.append((port, f"{width(module, port)}'d0"))
        else:
            connections.append((port, f"{width(module, port)}'bx"))

    lines = []
    for port in outputs:
        size = width(module, port)
        lines.append(f"  wire {'[' + str(size - 1) + ':0] ' if size > 1 else ''}{port};")
    declarations = "\n".join(lines)

    # Clocks start at different phases, since they come from separate sources
    clock_lines = []
    release_lines = []
    for number, clock in enumerate(clocks):
        half = periods[clock] / 2
        phase = round(0.37 * number * periods[clock], 3)
        clock_lines.append(f"  logic {clock} = 1'b0;")
        clock_lines.append(f"  initial begin #{phase}; forever #{half} {clock} = ~{clock}; end")
    for reset in resets:
        clock = reset.replace("_rst_n", "_clk")
        if clock not in clocks:
            raise ValueError(f"{module.name}: {reset} has no clock {clock}")
        release_lines.append(f"  logic {reset} = 1'b0;")
        release_lines.append(
            f"  initial begin repeat ({reset_cycles}) @(posedge {clock}); @(negedge {clock}); {reset} = 1'b1; "
            f'$fwrite(trace, "release {reset} %0.3f\\n", $realtime); end')
    sample = " or ".join(f"negedge {clock}" for clock in clocks)
    noc = "noc_clk" if "noc_clk" in clocks else clocks[0]
    values = " ".join(["%b"] * len(outputs))
    return f"""`timescale 1ns/1ps

module reset_x_tb;

  integer trace;

{chr(10).join(clock_lines)}

{chr(10).join(release_lines)}

{declarations}

  {module.name} dut (
{connection_list(connections)}
  );

  initial trace = $fopen("reset.trace", "w");

  // Outputs at every falling clock edge, in port order
  always @({sample}) begin
    $fwrite(trace, "%0.3f {values}\\n", $realtime, {", ".join(outputs)});
  end

  initial begin
    wait ({" && ".join(resets)});
    repeat ({window_cycles}) @(posedge {noc});
    @(negedge {noc});
    #0.01;
    $fwrite(trace, "end %0.3f\\n", $realtime);
    $fclose(trace);
    $finish;
  end

endmodule
"""


def simulate(template, top, files, work, timeout):
    """Run the simulator on a file list in work; returns (ok, seconds, message)."""
    work = Path(work)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = template.format(top=top, files=file_list.name)
    start = time.monotonic()
    with open(work / "sim.log", "w") as log:
        try:
            result = subprocess.run(shlex.split(command), cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=os.environ)
        except subprocess.TimeoutExpired:
            return False, time.monotonic() - start, f"simulation ran past {timeout} s"
        except OSError as error:
            return False, time.monotonic() - start, f"simulator did not start: {error}"
    seconds = time.monotonic() - start
    if result.returncode != 0:
        return False, seconds, f"simulator exited with {result.returncode} (log {work / 'sim.log'})"
    return True, seconds, ""
