#!/usr/bin/env python3
# ECO mutant check

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
MARKER = "deliberate test mutant"
FOLDERS = ("rtl", "tb", "designs")
DOCUMENTS = (".rst", ".md", ".txt")


class SetupError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Plant each mutant in a copy of the patched sources, build the bench as "
                    "tools/sim.mk does and run it. Exits 1 when a mutant survives or the "
                    "unmutated copy fails, 2 when the check cannot run.")
    parser.add_argument("sources", type=Path, help="patched source folder with rtl/, tb/ and designs/")
    parser.add_argument("mutants", type=Path, help="folder of mutant patches (*.patch, for patch -p1)")
    parser.add_argument("runs", nargs="*",
                        help="one run per argument, as plusargs ('+test=threshold') or a test name")
    parser.add_argument("--runs-from", type=Path,
                        help="take the runs from the bench plusargs of this design file")
    parser.add_argument("--design", default="designs/shinyanga_ddp.json",
                        help="design file inside the source folder that lists the RTL")
    parser.add_argument("--scratch", type=Path, default=REPOSITORY / "build" / "eco_mutants",
                        help="folder for the copies, benches and logs")
    parser.add_argument("--make-include", type=Path, default=REPOSITORY / "tools" / "sim.mk",
                        help="make include whose bench rule builds each copy")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds allowed for one run")
    parser.add_argument("--expect-survivors", action="store_true",
                        help="self-test: succeed only if the unmutated copy passes and a mutant "
                             "survives, as it must with a run list that leaves out the ECO's run")
    return parser.parse_args()


def run_list(arguments) -> list[list[str]]:
    runs = list(arguments.runs)
    if arguments.runs_from:
        try:
            design = json.loads(arguments.runs_from.read_text())
            runs += design["bench"]["plusargs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise SetupError(f"cannot read the runs from {arguments.runs_from}: {error}")
    if not runs:
        raise SetupError("no runs given")
    return [run.split() if run.startswith("+") else [f"+test={run}"] for run in runs]


def mutant_patches(folder: Path) -> list[Path]:
    patches = sorted(folder.glob("*.patch"))
    if not patches:
        raise SetupError(f"no mutant patches in {folder}")
    for patch in patches:
        first = patch.read_text(errors="replace").split("\n", 1)[0]
        if MARKER not in first.lower():
            raise SetupError(f"{patch.name}: the first line does not mark it as a test mutant")
    return patches


# Hash what the build reads, so that a change to a document keeps the benches
def source_digest(source: Path, make_include: Path) -> str:
    digest = hashlib.sha256()
    for path in sorted(p for p in source.rglob("*") if p.is_file() and p.suffix not in DOCUMENTS):
        digest.update(str(path.relative_to(source)).encode() + b"\0" + path.read_bytes() + b"\0")
    digest.update(make_include.read_bytes())
    digest.update(os.environ.get("FLOW_HOME", "").encode())
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True)
    digest.update(version.stdout.encode())
    return digest.hexdigest()


# Copy the sources and plant the mutant, if any
def prepare(folder: Path, sources: Path, patch: Path | None) -> Path:
    copy = folder / "src"
    shutil.rmtree(copy, ignore_errors=True)
    for name in FOLDERS:
        shutil.copytree(sources / name, copy / name, symlinks=True)
    if patch is not None:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise SetupError(f"{patch.name} does not apply: {(result.stdout + result.stderr).strip()}")
    return copy


# Build the bench, unless one was built from the same sources
def build(folder: Path, copy: Path, arguments) -> tuple[Path, str]:
    objects = folder / "obj"
    bench = objects / "verilator" / "bench"
    stamp = objects / "sources.sha256"
    digest = source_digest(copy, arguments.make_include)
    if bench.exists() and stamp.exists() and stamp.read_text() == digest:
        return bench, "bench reused, sources unchanged"
    shutil.rmtree(objects, ignore_errors=True)
    start = time.monotonic()
    command = ["make", "--no-print-directory", "-C", str(copy), "-f", str(arguments.make_include.resolve()),
               f"SIM_DIR={objects.resolve()}", "SIM_JOBS=4", f"SIM_DESIGN={arguments.design}", str(bench.resolve())]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not bench.exists():
        lines = (result.stdout + result.stderr).strip().splitlines()
        raise SetupError(f"bench in {folder} does not build:\n  " + "\n  ".join(lines[-12:]))
    stamp.write_text(digest)
    return bench, f"built in {time.monotonic() - start:.0f} s"


# Judge a log as the bench target does: no failure, and BENCH PASS last
def verdict(text: str) -> str | None:
    for line in text.splitlines():
        if line.startswith("BENCH FAIL") or "%Error" in line or "%Fatal" in line:
            return line.strip()
    own = [line for line in text.splitlines()
           if line.strip() and not line.startswith("- ") and not line.startswith("FIGURE ")]
    if not own or own[-1] != "BENCH PASS":
        return f"no BENCH PASS at the end (last line: {own[-1] if own else 'none'})"
    return None


def run_bench(bench: Path, copy: Path, plusargs: list[str], log: Path, timeout: float) -> str | None:
    arguments = list(plusargs)
    if not any(argument.startswith("+period_ns=") for argument in arguments):
        arguments.append("+period_ns=1")
    with log.open("w") as output:
        try:
            subprocess.run([str(bench.resolve()), *arguments], cwd=copy, stdout=output, stderr=subprocess.STDOUT,
                           timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"time-out after {timeout:.0f} s"
    return verdict(log.read_text(errors="replace"))


def log_name(plusargs: list[str]) -> str:
    return "run." + "_".join(argument.lstrip("+").replace("=", "-").replace("/", "-") for argument in plusargs) + ".log"


def main() -> int:
    arguments = parse_arguments()
    try:
        runs = run_list(arguments)
        patches = mutant_patches(arguments.mutants)
        for name in FOLDERS:
            if not (arguments.sources / name).is_dir():
                raise SetupError(f"{arguments.sources} has no {name}/ folder")
        if not arguments.make_include.is_file():
            raise SetupError(f"no make include {arguments.make_include}")
        arguments.scratch.mkdir(parents=True, exist_ok=True)
        print(f"{len(patches)} mutants, {len(runs)} runs: {' '.join(' '.join(run) for run in runs)}", flush=True)

        # Run the unmutated copy first, every run of it
        folder = arguments.scratch / "unmutated"
        copy = prepare(folder, arguments.sources, None)
        bench, how = build(folder, copy, arguments)
        problems = []
        for plusargs in runs:
            problem = run_bench(bench, copy, plusargs, folder / log_name(plusargs), arguments.timeout)
            if problem:
                problems.append(f"{' '.join(plusargs)}: {problem}")
        if problems:
            print(f"{'unmutated':28s}  FAIL      {how}; {'; '.join(problems)}")
            print("The unmutated copy fails, so no mutant was run.")
            return 1
        print(f"{'unmutated':28s}  PASS      {how}; {len(runs)} runs passed", flush=True)

        # Plant each mutant and run until a run fails
        survivors = []
        for patch in patches:
            folder = arguments.scratch / patch.stem
            copy = prepare(folder, arguments.sources, patch)
            bench, how = build(folder, copy, arguments)
            killer = None
            for plusargs in runs:
                problem = run_bench(bench, copy, plusargs, folder / log_name(plusargs), arguments.timeout)
                if problem:
                    killer = f"{' '.join(plusargs)}: {problem}"
                    break
            if killer:
                print(f"{patch.stem:28s}  killed    {how}; {killer}", flush=True)
            else:
                survivors.append(patch.stem)
                print(f"{patch.stem:28s}  SURVIVED  {how}; {len(runs)} runs passed", flush=True)
    except SetupError as error:
        print(f"ERROR {error}")
        return 2
    except OSError as error:
        print(f"ERROR {error}")
        return 2

    killed = len(patches) - len(survivors)
    print(f"{len(patches)} mutants: {killed} killed, {len(survivors)} survived"
          + (f" ({', '.join(survivors)})" if survivors else ""))
    if arguments.expect_survivors:
        if survivors:
            print("Self-test passed: mutants survive this run list, as expected")
            return 0
        print("Self-test FAILED: every mutant was killed although survivors were expected")
        return 1
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
